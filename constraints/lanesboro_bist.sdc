# memory BIST at speed: the board holds bist_enable high and the scan pins low
set_case_analysis 1 [get_ports bist_enable]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]
