source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports

read_db $build/11_global_route.odb
read_libraries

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
