# functional mode: every test pin is held low by the board
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports bist_enable]
