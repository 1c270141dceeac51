source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports

read_db $build/6_spares.odb
read_libraries
read_mode_sdc func
set_wire_parasitics slow
set_routing_layers -signal [join $route(signal_layers) -]
set_dont_use [concat $kit(dont_use) $route(dont_use)]
set block [ord::get_db_block]

# Legal placement, setup repair with ideal clocks on it, and legal placement again. Repair waits
# for a legal placement because buffers that it strings on unplaced cells spread apart later.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# timing with ideal clocks
estimate_parasitics -placement
with_output_to_variable summary {
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
}
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
}
write_report $reports/place_timing.txt $summary
write_report $reports/place_paths.txt $paths
puts $summary

# cells and utilization over the L
report_cell_count $reports/place_cells.txt
lassign [empty_corner] corner_x corner_y core_right core_top
lassign $floorplan(core) left bottom right top
set l_area [expr {($right - $left) * ($top - $bottom) - [dbu_to_um [expr {$core_right - $corner_x}]] * [dbu_to_um [expr {$core_top - $corner_y}]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isCore] && ![$master isFiller])} {
        set used [expr {$used + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    }
}
write_report $reports/place_utilization.txt [format "l_area_um2 %.0f\ncells_and_macros_um2 %.0f\nutilization_pct %.1f" \
    $l_area $used [expr {100.0 * $used / $l_area}]]

write_db $build/7_detail_place.odb

# outlines for the layout picture, in um
set out [open $build/7_detail_place.shapes w]
proc shape {out kind box} {
    puts $out [format "%s %.2f %.2f %.2f %.2f" $kind [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] \
        [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}
shape $out die [$block getDieArea]
puts $out [format "corner %.2f %.2f %.2f %.2f" [dbu_to_um $corner_x] [dbu_to_um $corner_y] [dbu_to_um $core_right] [dbu_to_um $core_top]]
foreach row [$block getRows] {
    shape $out row [$row getBBox]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[$master isCore]} {
        set kind [expr {[$master isSequential] ? "flop" : "cell"}]
    } else {
        set kind pad
    }
    shape $out $kind [$inst getBBox]
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                shape $out [string tolower $net] $box
            }
        }
    }
}
close $out
