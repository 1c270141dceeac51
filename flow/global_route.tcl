source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports

read_db $build/10_repair.odb
read_libraries
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_wire_parasitics slow
set_dont_use [concat $kit(dont_use) $route(dont_use)]

# routing layers and their share for the router
set_routing_layers -signal [join $groute(signal_layers) -] -clock [join $groute(clock_layers) -]
foreach {layer adjustment} $groute(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations $groute(congestion_iterations) -verbose

# Repair with the routes' parasitics. Wires that detour around the SRAMs and the empty corner are
# much longer than the placement estimate, and their slew was above 3 ns before this repair.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $groute(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $groute(hold_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Antenna repair. The long nets are the clock trunk and branches and the transform buses around
# the inside corner; diodes go in before decap takes the free sites.
repair_antennas $antenna(diode) -iterations $antenna(iterations) -ratio_margin $antenna(ratio_margin)
check_placement -verbose

# decap in every gap that takes one, fill cells in the rest
filler_placement -prefix FILL_ [concat $decap(cells) $decap(fill_cells)]
connect_supplies
check_placement -verbose

# timing at global routing, slow corner
estimate_parasitics -global_routing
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
}
write_report $reports/global_route_timing.txt $summary
write_report $reports/global_route_paths.txt $paths

set diodes 0
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    incr diodes [expr {$master eq $antenna(diode)}]
    incr decaps [expr {$master in $decap(cells)}]
}
write_report $reports/global_route_cells.txt "antenna_diodes $diodes\ndecap_cells $decaps"
write_guides $build/11_global_route.guide
write_db $build/11_global_route.odb
