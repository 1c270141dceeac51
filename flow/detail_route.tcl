source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports

read_db $build/11_global_route.odb
read_libraries

# The SRAMs' abstracts block Metal1 with one box, which the router keeps at minimum spacing,
# while the layout has 0.6 um rails at the macro's edge that want 0.22 um (M1.e). A Metal1
# obstruction a little wider than each SRAM keeps wires clear; the final stage takes it off.
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set keepout [um_to_dbu $droute(macro_keepout)]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
            [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
    }
}

# routing
set_routing_layers -signal [join $droute(layers) -] -clock [join $groute(clock_layers) -]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [exec cat $reports/route_drc.rpt]]]
}
write_report $reports/route_summary.txt "router_markers $markers\nantenna_nets $antenna_nets"

connect_supplies
check_placement -verbose

write_db $build/12_detail_route.odb
