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
reason = "the 5 pF board load is above the output pad's 2.1 pF Liberty limit at the slow corner; its delay tables reach 15 pF"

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at its pin. It clears the core, host and host power-on reset synchronizers at once, and each releases it through two stages on its own clock."

[[crossing]]
scheme = "reset"
from = ["u_core.core_hold_reg"]
modes = ["func"]
reason = "the core reset request is set and cleared by host link commands and asserts the core reset synchronizer, which releases on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.core_hold_reg"]
modes = ["bist"]
reason = "BIST holds scan_mode at 0, so every reset takes the same synchronizers as in functional mode"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "while scan_mode is high every asynchronous reset pin follows rst_n directly, bypassing the synchronizers and the command resets, so that shifting never clears a chain. In shift the tester drives rst_n, and it is timed against clk as an input."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.u_core_reset.stage2_reg"]
modes = ["func", "bist"]
reason = "the core reset is a level that reaches the host domain as data through a two-stage synchronizer (core_running), which the host power-on reset clears. The host side does not wait for it to fall, since it flushes on the core reset request, a register of its own clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.u_host_reset.stage2_reg"]
reason = "the host-domain reset is a level that reaches the core domain through a two-stage synchronizer (link_running), which flushes the core side of both FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.u_receive_fifo.g_sync[*].u_publish_sync.data_in_reg", "u_core.u_host.u_receive_fifo.g_sync[*].u_read_sync.data_in_reg", "u_core.u_host.u_transmit_fifo.g_sync[*].u_publish_sync.data_in_reg", "u_core.u_host.u_transmit_fifo.g_sync[*].u_read_sync.data_in_reg"]
reason = "Gray-coded FIFO pointers (publish and read), which move by at most one step a cycle, each bit through a two-stage synchronizer. When one side is reset its pointer drops to zero at once, and the register after each synchronizer makes the flush event reach the other side no later than that jump."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_receive_fifo.memory[*][*]_reg", "u_core.u_host.u_transmit_fifo.memory[*][*]_reg"]
reason = "FIFO words are written before the Gray pointer that publishes them moves, and the reader takes only words below the synchronized publish pointer, so a word is stable while it is read"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
