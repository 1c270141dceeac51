source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports

read_db $build/11_global_route.odb
read_libraries

# routing
set_routing_layers -signal [join $droute(layers) -] -clock [join $groute(clock_layers) -]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $reports/antenna_first.rpt]

# Antennas left after routing. Every row gap holds decap or fill by now, so a diode takes the place
# of the four-site decap nearest each failing gate, with a one-site fill cell beside it, and the
# router completes those nets again.
proc failing_gates {report} {
    set gates {}
    set net ""
    set pin ""
    foreach line [split [exec cat $report] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            continue
        }
        regexp {^\s+Pin:\s+(\S+)} $line -> pin
        if {[string match *VIOLATED* $line]} {
            dict set gates $pin $net
        }
    }
    return $gates
}

set block [ord::get_db_block]
set db [ord::get_db]
for {set round 0} {$antenna_nets > 0 && $round < $antenna(route_rounds)} {incr round} {
    set decaps [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sg13g2_decap_4" ? $inst : [continue]}}]
    set diode_master [$db findMaster $antenna(diode)]
    set fill_master [$db findMaster sg13g2_fill_1]
    set index 0
    dict for {pin net} [failing_gates [expr {$round ? "$reports/antenna_round.rpt" : "$reports/antenna_first.rpt"}]] {
        set gate [$block findInst [string map {\\ {}} [file dirname $pin]]]
        if {$gate eq "NULL"} {
            set gate [$block findInst [file dirname $pin]]
        }
        lassign [$gate getLocation] gx gy
        set best {}
        foreach decap $decaps {
            lassign [$decap getLocation] x y
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $decap
                set best_distance $distance
            }
        }
        lassign [$best getLocation] x y
        set orient [$best getOrient]
        set decaps [lsearch -all -inline -not -exact $decaps $best]
        odb::dbInst_destroy $best
        set diode [odb::dbInst_create $block $diode_master "antenna_route_${round}_$index"]
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        set fill [odb::dbInst_create $block $fill_master "antenna_fill_${round}_$index"]
        $fill setOrient $orient
        $fill setLocation [expr {$x + [$diode_master getWidth]}] $y
        $fill setPlacementStatus PLACED
        foreach iterm [$diode getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                $iterm connect [$block findNet [string map {\\ {}} $net]] 
            }
        }
        incr index
    }
    connect_supplies
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $reports/antenna_round.rpt]
}
file copy -force [expr {[file exists $reports/antenna_round.rpt] ? "$reports/antenna_round.rpt" : "$reports/antenna_first.rpt"}] $reports/antenna.rpt
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [exec cat $reports/route_drc.rpt]]]
}
write_report $reports/route_summary.txt "router_markers $markers\nantenna_nets $antenna_nets"

connect_supplies
check_placement -verbose

write_db $build/12_detail_route.odb
