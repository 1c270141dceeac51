source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports
set mode $::env(MODE)
set corner $::env(CORNER)
set step $::env(STEP)

# One corner a session: with two loaded, a forwarded clock's latency takes the slow corner's
# delays against the fast corner's data, and hold repair strings delay cells on the control ports.
read_db $::env(INPUT)
foreach lib $corners($corner) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
set_wire_parasitics $corner
set_routing_layers -signal [join $route(signal_layers) -]
set_dont_use [concat $kit(dont_use) $route(dont_use)]
estimate_parasitics -placement

# setup and electrical repair at the slow corner, hold at both
if {$corner eq "slow"} {
    repair_design
    repair_timing -setup -setup_margin $repair(setup_margin) -repair_tns 100
}
repair_timing -hold -hold_margin [dict get $repair(hold_margin) $mode] -max_buffer_percent $repair(max_hold_buffer_pct)

# hold at the pads, which repair cannot buffer
delay_pads $repair(pad_hold_margin) {estimate_parasitics -placement}
detailed_placement -max_displacement $repair(max_displacement)

# A second pass for what legalization moved: new buffers are pushed aside where rows are full.
estimate_parasitics -placement
if {$corner eq "slow"} {
    repair_timing -setup -setup_margin $repair(setup_margin) -repair_tns 100
}
repair_timing -hold -hold_margin [dict get $repair(hold_margin) $mode] -max_buffer_percent $repair(max_hold_buffer_pct)
detailed_placement -max_displacement $repair(max_displacement)
check_placement -verbose
connect_supplies

estimate_parasitics -placement
with_output_to_variable summary {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
}
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
}
write_report $reports/repair_${step}_timing.txt "mode $mode, corner $corner\n$summary"
write_report $reports/repair_${step}_paths.txt $paths
report_cell_count $reports/repair_${step}_cells.txt
write_db $::env(OUTPUT)
