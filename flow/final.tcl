source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports

read_db $build/12_eco_setup_last.odb
read_libraries
set block [ord::get_db_block]

# Verilog keeps cells and nets in one name space, so a clock, pad-delay or scan-out cell that
# shares its output net's name is renamed before the netlist is written
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
puts "renamed $renamed cells named like a net"

# cells, and utilization over the L with fill and decap aside
report_cell_count $reports/final_cells.txt
lassign [empty_corner] corner_x corner_y core_right core_top
lassign $floorplan(core) left bottom right top
set l_area [expr {($right - $left) * ($top - $bottom) - [dbu_to_um [expr {$core_right - $corner_x}]] * [dbu_to_um [expr {$core_top - $corner_y}]]}]
set used 0.0
set decap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[$master getName] in $decap(cells)} {
        set decap_area [expr {$decap_area + $area}]
    } elseif {[$master isBlock] || ([$master isCore] && ![$master isFiller])} {
        set used [expr {$used + $area}]
    }
}
write_report $reports/final_utilization.txt [format "l_area_um2 %.0f\ncells_and_macros_um2 %.0f\nutilization_pct %.1f\ndecap_um2 %.0f" \
    $l_area $used [expr {100.0 * $used / $l_area}] $decap_area]

# Supply feed points: for each core supply pad, the point of its net's top-metal wiring nearest
# the pad's centre, as layer and point in um. The pads share the pad ring's rails, so this is where
# the pad's current enters the core ring.
set feeds {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net VDD
    } elseif {$master eq "sg13g2_IOPadVss"} {
        set net VSS
    } else {
        continue
    }
    set pad [$inst getBBox]
    set cx [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set cy [expr {([$pad yMin] + [$pad yMax]) / 2}]
    set best {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
                continue
            }
            set x [expr {min(max($cx, [$box xMin]), [$box xMax])}]
            set y [expr {min(max($cy, [$box yMin]), [$box yMax])}]
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < [lindex $best 3]} {
                set best [list [[$box getTechLayer] getName] $x $y $distance]
            }
        }
    }
    lassign $best layer x y
    lappend feeds [format "%s %s %s %.2f %.2f" $net [$inst getName] $layer [dbu_to_um $x] [dbu_to_um $y]]
}
write_report $reports/power_sources.txt [join [lsort $feeds] "\n"]

# Netlist readers keep cells and nets in one namespace, so a net named like a cell (a clock trunk
# buffer's output, a scan-out copy) takes a suffix.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "nets renamed: $renamed"

# hand-off views
# the routing keep-outs around the SRAMs are not part of the layout
set keepout [um_to_dbu $droute(macro_keepout)]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
            [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }
}
set pin_keepout [um_to_dbu [lindex $macro_diode(keepout) 1]]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer eq "Metal1" && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $keepouts} {
        odb::dbObstruction_destroy $obstruction
        continue
    }

    # the diode round's Metal2 keep-outs in front of the SRAM pins
    foreach inst [$block getInsts] {
        set macro [$inst getBBox]
        if {$layer eq "Metal2" && [[$inst getMaster] isBlock] && [$box xMin] >= [$macro xMin] - $pin_keepout && \
            [$box xMax] <= [$macro xMax] + $pin_keepout && [$box yMin] >= [$macro yMin] - $pin_keepout && \
            [$box yMax] <= [$macro yMax] + $pin_keepout} {
            odb::dbObstruction_destroy $obstruction
            break
        }
    }
}

# signal ports on the bond pads' Metal5, the top signal layer
source flow/terminals.tcl
place_pad_terminals [lindex $route(signal_layers) end] $floorplan(bond_pad)

write_db $build/13_final.odb
write_def $build/13_final.def
write_verilog $build/13_final.v
