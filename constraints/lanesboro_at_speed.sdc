# core clock
create_clock -name clk -period 8.547 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# sample clocks, clk divided by 18 in clock_reset and forwarded on their pads
create_generated_clock -name band_a_sample_clk -source [get_ports clk] -divide_by 18 [get_ports band_a_sample_clk]
create_generated_clock -name band_b_sample_clk -source [get_ports clk] -divide_by 18 [get_ports band_b_sample_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {band_a_sample_clk band_b_sample_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {band_a_sample_clk band_b_sample_clk}]

# control clocks, clk divided by 6 and forwarded on their pads
create_generated_clock -name band_a_ctl_clk -source [get_ports clk] -divide_by 6 [get_ports band_a_ctl_clk]
create_generated_clock -name band_b_ctl_clk -source [get_ports clk] -divide_by 6 [get_ports band_b_ctl_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {band_a_ctl_clk band_b_ctl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {band_a_ctl_clk band_b_ctl_clk}]

# host link clock, and its forwarded copy
create_clock -name host_rx_clk -period 40.0 [get_ports host_rx_clk]
create_generated_clock -name host_tx_clk -source [get_ports host_rx_clk] -divide_by 1 [get_ports host_tx_clk]
set_clock_uncertainty -setup 1.0 [get_clocks {host_rx_clk host_tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {host_rx_clk host_tx_clk}]

# core and host crossings
# clk and host_rx_clk are asynchronous, and every crossing passes a two-stage synchronizer or a
# Gray-coded FIFO pointer. Each is bounded to one core period, which keeps pointer bits within
# one capture cycle of each other, and its hold check is dropped.
set_max_delay 8.547 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {host_rx_clk host_tx_clk}]
set_max_delay 8.547 -ignore_clock_latency -from [get_clocks host_rx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks {host_rx_clk host_tx_clk}]
set_false_path -hold -from [get_clocks host_rx_clk] -to [get_clocks clk]

# reset
# rst_n is asynchronous and only reaches the clear pins of the reset synchronizers, so it is
# bounded to one core period and has no hold check.
set_max_delay 8.547 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# band A sample port
set_input_delay -clock band_a_sample_clk -max 69.0 [get_ports {band_a_sample[*] band_a_sample_iq}]
set_input_delay -clock band_a_sample_clk -min 0.0 [get_ports {band_a_sample[*] band_a_sample_iq}]
# The capture registers load at the clk edge where phase becomes 12, twelve clk periods after the
# sample clock edge that launched the word, and hold it until the next word is launched.
# The testbench lanesboro_tb proves this with two assertions: capture_phase in cond (rtl/cond.v)
# lets the capture register change only at that edge, and sample_hold in front_end_model
# (tb/front_end_model.sv) requires the word at the pins to settle within 69 ns of its launch and
# stand through that edge.
set_multicycle_path 12 -setup -end -from [get_ports {band_a_sample[*] band_a_sample_iq}] -to [get_clocks clk]
set_multicycle_path 11 -hold -end -from [get_ports {band_a_sample[*] band_a_sample_iq}] -to [get_clocks clk]

# band B sample port
set_input_delay -clock band_b_sample_clk -max 69.0 [get_ports {band_b_sample[*] band_b_sample_iq}]
set_input_delay -clock band_b_sample_clk -min 0.0 [get_ports {band_b_sample[*] band_b_sample_iq}]
# as band A: captured twelve clk periods after the launching sample clock edge, proved by the same
# two assertions in u_cond_b and u_front_b
set_multicycle_path 12 -setup -end -from [get_ports {band_b_sample[*] band_b_sample_iq}] -to [get_clocks clk]
set_multicycle_path 11 -hold -end -from [get_ports {band_b_sample[*] band_b_sample_iq}] -to [get_clocks clk]

# band A control port
set_output_delay -clock band_a_ctl_clk -max 23.0 [get_ports {band_a_ctl_data band_a_ctl_load}]
set_output_delay -clock band_a_ctl_clk -min 0.0 [get_ports {band_a_ctl_data band_a_ctl_load}]
# Control data and load change only at the clk edge where the control phase becomes 1, five clk
# periods ahead of the next rising control-clock edge. The testbench lanesboro_tb proves this at the
# pins with the assertions control_data_phase and control_load_phase in front_end_model
# (tb/front_end_model.sv).
set_multicycle_path 5 -setup -start -from [get_clocks clk] -to [get_ports {band_a_ctl_data band_a_ctl_load}]
set_multicycle_path 4 -hold -start -from [get_clocks clk] -to [get_ports {band_a_ctl_data band_a_ctl_load}]

# band B control port
set_output_delay -clock band_b_ctl_clk -max 23.0 [get_ports {band_b_ctl_data band_b_ctl_load}]
set_output_delay -clock band_b_ctl_clk -min 0.0 [get_ports {band_b_ctl_data band_b_ctl_load}]
# as band A: launched five clk periods ahead of the capturing control-clock edge, proved by the same
# two assertions in u_front_b
set_multicycle_path 5 -setup -start -from [get_clocks clk] -to [get_ports {band_b_ctl_data band_b_ctl_load}]
set_multicycle_path 4 -hold -start -from [get_clocks clk] -to [get_ports {band_b_ctl_data band_b_ctl_load}]

# host link
set_input_delay -clock host_rx_clk -max 16.0 [get_ports {host_rx_data[*] host_rx_valid}]
set_input_delay -clock host_rx_clk -min 0.0 [get_ports {host_rx_data[*] host_rx_valid}]
set_output_delay -clock host_tx_clk -max 20.0 [get_ports {host_tx_data[*] host_tx_valid host_rx_ready}]
set_output_delay -clock host_tx_clk -min 0.0 [get_ports {host_tx_data[*] host_tx_valid host_rx_ready}]
# host_rx_data[1] reaches clk registers only as the scan input of chain 6, which shifts in shift
# mode at 40 ns. The liberty's scan-data check does not follow scan_enable's case analysis, so that
# path is bounded by the shift period here instead of the crossing bound.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {host_rx_data[1]}] -to [get_clocks clk]

# test outputs
set_output_delay -clock clk -max 1.0 [get_ports {bist_done bist_fail}]
set_output_delay -clock clk -min 0.0 [get_ports {bist_done bist_fail}]
# bist_done and bist_fail change once in a BIST run and then hold until bist_enable falls, and they
# hold 0 outside BIST, so they are captured two clk periods after they are launched.
set_multicycle_path 2 -setup -from [get_clocks clk] -to [get_ports {bist_done bist_fail}]
set_multicycle_path 1 -hold -from [get_clocks clk] -to [get_ports {bist_done bist_fail}]
