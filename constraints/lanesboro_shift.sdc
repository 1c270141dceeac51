# scan shift: the board holds scan_mode and scan_enable high
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# shift clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name host_rx_clk -period 40.0 [get_ports host_rx_clk]
create_generated_clock -name host_tx_clk -source [get_ports host_rx_clk] -divide_by 1 [get_ports host_tx_clk]
set_clock_uncertainty -setup 1.0 [get_clocks {host_rx_clk host_tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {host_rx_clk host_tx_clk}]

# core and host crossings
# While shifting, every register takes its scan input, so the functional crossings between clk and
# host_rx_clk carry no data. They are bounded to the shift period and have no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {host_rx_clk host_tx_clk}]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks host_rx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks {host_rx_clk host_tx_clk}]
set_false_path -hold -from [get_clocks host_rx_clk] -to [get_clocks clk]

# chains 0 to 6 and the pins on clk
set clk_inputs [get_ports {rst_n scan_mode scan_enable bist_enable band_a_sample[*] band_a_sample_iq band_b_sample[*] band_b_sample_iq host_rx_data[1]}]
set clk_outputs [get_ports {bist_done bist_fail band_a_sample_clk band_a_ctl_clk band_a_ctl_data band_a_ctl_load band_b_sample_clk band_b_ctl_clk band_b_ctl_data band_b_ctl_load host_tx_data[1]}]
set_input_delay -clock clk -max 16.0 $clk_inputs
set_input_delay -clock clk -min 0.0 $clk_inputs
set_output_delay -clock clk -max 20.0 $clk_outputs
set_output_delay -clock clk -min 0.0 $clk_outputs

# chain 7 and the host link pins
set host_inputs [get_ports {host_rx_data[0] host_rx_data[2] host_rx_data[3] host_rx_valid}]
set host_outputs [get_ports {host_tx_data[0] host_tx_data[2] host_tx_data[3] host_tx_valid host_rx_ready}]
set_input_delay -clock host_rx_clk -max 16.0 $host_inputs
set_input_delay -clock host_rx_clk -min 0.0 $host_inputs
set_output_delay -clock host_tx_clk -max 20.0 $host_outputs
set_output_delay -clock host_tx_clk -min 0.0 $host_outputs
