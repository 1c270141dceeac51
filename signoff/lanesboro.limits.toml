kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.547
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["band_a_sample_clk", "band_b_sample_clk"]
modes = ["func", "bist"]
period_ns = 153.846
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["band_a_ctl_clk", "band_b_ctl_clk"]
modes = ["func", "bist"]
period_ns = 51.282
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["host_rx_clk", "host_tx_clk"]
modes = ["func", "bist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = ["band_a_sample*", "band_b_sample*"]
modes = ["func", "bist"]
input_ns = [0.0, 69.0]
against = "pin"

[[timing.port]]
name = ["band_a_ctl_data", "band_a_ctl_load", "band_b_ctl_data", "band_b_ctl_load"]
modes = ["func", "bist"]
output_ns = [0.0, 23.0]
against = "pin"

[[timing.port]]
name = ["host_rx_data*", "host_rx_valid"]
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["host_tx_data*", "host_tx_valid", "host_rx_ready"]
modes = ["func", "bist"]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "bist"]
output_ns = [0.0, 1.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000

[[goal]]
figure = "bench_max_transform_cycles"
max = 2600

[[goal]]
figure = "bench_max_retune_cycles"
max = 32

[[goal]]
figure = "bench_engine_busy_pct"
min = 90

# outline at RTL freeze: 52% utilization over the L for about 1.40 mm2 of cells and macros
# gives a core box near 1,770 um, and with 360 um of pad ring on each side a die of 2.5 mm
[[goal]]
figure = "die_area_um2"
max = 6250000
