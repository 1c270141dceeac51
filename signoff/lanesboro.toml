include = "signoff/lanesboro.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/13_final.odb"
gds = "build/flow/13_final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/lanesboro_func.sdc", "constraints/lanesboro_at_speed.sdc", "constraints/lanesboro_common.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lanesboro_shift.sdc", "constraints/lanesboro_common.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lanesboro_bist.sdc", "constraints/lanesboro_at_speed.sdc", "constraints/lanesboro_common.sdc"]

[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the 5 pF board load is above the output pad's 2.1 pF Liberty limit at the slow corner; its delay tables reach 30 pF"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

[[inserted]]
hold = { scan_mode = 0, scan_enable = 0 }
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement; both scan pins hold 0 in functional mode"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
