source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/clock_report.tcl
set build $::env(BUILD)
set reports $build/reports

read_db $build/8_scan_chains.odb
read_corner_libraries
read_mode_sdc func
set_wire_parasitics slow
set_routing_layers -signal [join $route(signal_layers) -]
set_dont_use [concat $kit(dont_use) $route(dont_use)]
set block [ord::get_db_block]
set db [ord::get_db]

# obstacles for clock buffers: macros with their halo, and the empty corner
lassign [empty_corner] corner_x corner_y core_right core_top
set core [$block getCoreArea]
set obstacles [list [list $corner_x $corner_y $core_right $core_top]]
set halo [um_to_dbu $floorplan(row_halo)]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# A point on an obstacle moves to the nearest free point beside it.
proc free_point {x y} {
    set margin [um_to_dbu 2]
    foreach box $::obstacles {
        lassign $box x1 y1 x2 y2
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
            continue
        }
        set best {}
        foreach candidate [list [list [expr {$x1 - $margin}] $y] [list [expr {$x2 + $margin}] $y] \
            [list $x [expr {$y1 - $margin}]] [list $x [expr {$y2 + $margin}]]] {
            lassign $candidate cx cy
            if {$cx < [$::core xMin] || $cx > [$::core xMax] || $cy < [$::core yMin] || $cy > [$::core yMax]} {
                continue
            }
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        return [free_point {*}$best]
    }
    return [list $x $y]
}

# points along a path of straight segments, in database units
proc path_length {points} {
    set length 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

proc point_along {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a x1 y1
        lassign $b x2 y2
        set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $step && $step > 0} {
            set share [expr {double($distance) / $step}]
            return [list [expr {round($x1 + ($x2 - $x1) * $share)}] [expr {round($y1 + ($y2 - $y1) * $share)}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $points end]
}

# Buffers at equal steps along a path, the last one at its end; returns the last output net.
proc buffer_path {name master points count input} {
    set master [$::db findMaster $master]
    set length [path_length $points]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        lassign [free_point {*}[point_along $points [expr {$length * $i / $count}]]] x y
        set inst [odb::dbInst_create $::block $master "${name}_$i"]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $::block "${name}_${i}_out"]
        [$inst findITerm X] connect $net
    }
    return $net
}

proc um_point {point} {
    return [lmap value $point {um_to_dbu $value}]
}

# sinks of the core clock, by region
set root_net [[[$block findInst $clock(root_pad)] findITerm p2c] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        dict lappend sinks [clock_region [$iterm getInst]] $iterm
    }
}

# trunk: from the pad's core pin to the distribution point
set pad_pin [[[$block findInst $clock(root_pad)] findITerm p2c] getBBox]
set trunk [list [list [expr {([$pad_pin xMin] + [$pad_pin xMax]) / 2}] [$pad_pin yMax]]]
lassign [lmap path $clock(trunk_channel) {[$block findInst $path] getBBox}] west east
set channel_x [expr {([$west xMax] + [$east xMin]) / 2}]
set upper_bottom $core_top
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] > [$west yMax] && [$box xMin] < [$west xMax] && [$box xMax] > [$west xMin]} {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
}
lappend trunk [list $channel_x [expr {[$core yMin] + [um_to_dbu $clock(trunk_rise)]}]]
lappend trunk [list $channel_x [expr {([$west yMax] + $upper_bottom) / 2}]]
set trunk_count [expr {int(ceil([path_length $trunk] / double([um_to_dbu $clock(buffer_distance)])))}]
set distribution_net [buffer_path clock_trunk $clock(trunk_cell) $trunk $trunk_count $root_net]
set distribution_point [lindex $trunk end]

# branches: to the middle of each region's registers, upright first where the branch runs more
# north or south than east or west, and each with the same number of buffers
set branches {}
foreach region [dict keys $sinks] {
    set sum_x 0
    set sum_y 0
    foreach iterm [dict get $sinks $region] {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength [dict get $sinks $region]]
    set tap [free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lassign $distribution_point x1 y1
    lassign $tap x2 y2
    if {abs($y2 - $y1) > abs($x2 - $x1)} {
        set path [list $distribution_point [list $x1 $y2] $tap]
    } else {
        set path [list $distribution_point [list $x2 $y1] $tap]
    }
    dict set branches $region $path
}
set branch_count 1
foreach path [dict values $branches] {
    set branch_count [expr {max($branch_count, int(ceil([path_length $path] / double([um_to_dbu $clock(buffer_distance)]))))}]
}
set tap_nets {}
set lines {}
foreach region [dict keys $branches] {
    set path [dict get $branches $region]
    set tap_net [buffer_path clock_branch_$region $clock(branch_cell) $path $branch_count $distribution_net]
    lappend tap_nets $tap_net
    foreach iterm [dict get $sinks $region] {
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend lines [format "branch %s: %.0f um, %d buffers, %d sinks, tap at %.0f %.0f" $region \
        [dbu_to_um [path_length $path]] $branch_count [llength [dict get $sinks $region]] \
        [dbu_to_um [lindex $path end 0]] [dbu_to_um [lindex $path end 1]]]
}
set lines [linsert $lines 0 [format "trunk: %.0f um, %d buffers, distribution point at %.0f %.0f" \
    [dbu_to_um [path_length $trunk]] $trunk_count [dbu_to_um [lindex $distribution_point 0]] [dbu_to_um [lindex $distribution_point 1]]]]
write_report $reports/clock_trunk.txt [join $lines "\n"]

# Core reset. The synchronizer's output leaves through a buffer beside it, and a branch of
# buffers like the clock's reaches the middle of each region's reset pins; repair then fans each
# branch out to its pins. Recovery and removal time the whole tree in every mode.
set reset_net [$block findNet $clock(reset_net)]
set fanout_buffers {}
set nets [list $reset_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]]} {
            lappend fanout_buffers [[$iterm getInst] getName]
            lappend nets [[[$iterm getInst] findITerm X] getNet]
        }
    }
}
if {[llength $fanout_buffers]} {
    remove_buffers {*}$fanout_buffers
}
set reset_net [$block findNet $clock(reset_net)]
set reset_loads {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal]} {
        dict lappend reset_loads [clock_region [$iterm getInst]] $iterm
    } else {
        lassign [$iterm getAvgXY] found driver_x driver_y
    }
}
set reset_root [buffer_path reset_root $clock(reset_cell) [list [list $driver_x $driver_y] [list $driver_x $driver_y]] 1 $reset_net]
foreach iterm [concat {*}[dict values $reset_loads]] {
    $iterm disconnect
}
set lines {}
foreach region [dict keys $reset_loads] {
    set sum_x 0
    set sum_y 0
    foreach iterm [dict get $reset_loads $region] {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength [dict get $reset_loads $region]]
    lassign [free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]] tap_x tap_y
    set path [list [list $driver_x $driver_y] [list $driver_x $tap_y] [list $tap_x $tap_y]]
    set stages [expr {max(1, int(ceil([path_length $path] / double([um_to_dbu $clock(reset_buffer_distance)]))))}]
    set tap [buffer_path reset_branch_$region $clock(reset_cell) $path $stages $reset_root]
    foreach iterm [dict get $reset_loads $region] {
        $iterm connect $tap
    }
    lappend lines [format "reset branch %s: %.0f um, %d buffers, %d pins" $region [dbu_to_um [path_length $path]] $stages $count]
}
write_report $reports/reset_tree.txt [join $lines "\n"]

# The memory BIST clock gate is copied for each memory whose collar it clocks, and each copy stands
# among its registers. A single gate gave one tree across the whole L, its registers spread over
# 1.0 ns; the copies' trees stay local, and each copy is fed from the branch of its own region.
set macro_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
foreach gate [$block getInsts] {
    if {![string match {sg13g2_*lgcp*} [[$gate getMaster] getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set nearest 0
        set best {}
        foreach centre $macro_centres {
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $centre
            }
        }
        dict lappend groups $nearest $iterm
    }
    set copy 0
    dict for {centre loads} $groups {
        if {$copy == 0} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$copy"]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set net [odb::dbNet_create $block "[$gate getName]_copy_${copy}_gclk"]
            [$cell findITerm GCLK] connect $net
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        lassign [free_point [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr copy
    }
    puts "clock gate [$gate getName]: $copy copies"
}

# Trees below the taps, below each clock gate and on the host clock. Only the listed nets get a
# tree, so the trunk and branches stay as laid out above.
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
    if {[string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[[$block findInst $clock(host_pad)] findITerm p2c] getNet] getName]
detailed_placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock(tree_cells) -root_buf $clock(root_cell) \
    -sink_clustering_enable -sink_clustering_size $clock(cluster_size) -sink_clustering_max_diameter $clock(cluster_diameter) \
    -distance_between_buffers $clock(tree_buffer_distance) -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# The builder leaves some tree buffers far from what they drive (990 um at the memory collars
# behind the BIST clock gate, 300 to 500 um on the host clock), and those wires break the clock
# slew limit. Each buffer of a built tree moves to the middle of its loads, the leaves first, and
# long clock wires then get repeaters.
proc tree_level {inst} {
    if {[dict exists $::levels $inst]} {
        return [dict get $::levels $inst]
    }
    set level 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $::tree_buffers $load]} {
            set level [expr {max($level, [tree_level $load] + 1)}]
        }
    }
    dict set ::levels $inst $level
    return $level
}
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [is_buffer [$inst getMaster]]} {
        dict set tree_buffers $inst 1
    }
}
set levels {}
set order [lsort -integer -index 1 [lmap inst [dict keys $tree_buffers] {list $inst [tree_level $inst]}]]
set moved 0
foreach entry $order {
    set inst [lindex $entry 0]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        continue
    }
    set master [$inst getMaster]
    lassign [free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > [um_to_dbu $clock(relocate_distance)]} {
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        incr moved
    }
}
puts "tree buffers moved to their loads: $moved"
detailed_placement
repair_clock_nets -max_wire_length $clock(max_wire_length)
detailed_placement

# constraints again with the tree built, so that port budgets follow it
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_tree $reports/clock_tree_built.txt [lmap value $distribution_point {dbu_to_um $value}]

# Balance. The tree builder balances each tap on its own, so the taps whose registers are clocked
# early get more buffers ahead of their trees, and each clock gate is moved up the body branch by
# what its own tree adds. The SRAMs stay on the early macro trees that the builder gives them,
# which leaves their read paths, the slowest in the design, most of a nanosecond more.
proc late_arrival {inst pin} {
    return [get_property [get_pins [string map {\\ {}} "[$inst getName]/$pin"]] arrival_max_rise]
}
set gated {}
set gates {}
foreach inst [$block getInsts] {
    if {[string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]} {
        lappend gates $inst
        foreach sink [downstream_sinks [[$inst findITerm GCLK] getNet]] {
            dict set gated $sink 1
        }
    }
}
proc mean_arrival {insts} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [late_arrival $inst CLK]}]
    }
    return [expr {$sum / [llength $insts]}]
}
report_worst_slack -max > /dev/null
set means {}
foreach tap_net $tap_nets {
    set registers {}
    foreach inst [downstream_sinks $tap_net] {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![dict exists $gated $inst]} {
            lappend registers $inst
        }
    }
    dict set means $tap_net [mean_arrival $registers]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
set first [$block findInst clock_branch_body_1]
set last [$block findInst clock_branch_body_$branch_count]
set stage_delay [expr {([late_arrival $last A] - [late_arrival $first A]) / max(1, $branch_count - 1)}]
set lines {}
foreach tap_net $tap_nets {
    set count [expr {round(($target - [dict get $means $tap_net]) / $stage_delay)}]
    set name [$tap_net getName]
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    set loads [lmap iterm [$tap_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set net $tap_net
    for {set i 1} {$i <= $count} {incr i} {
        set inst [odb::dbInst_create $block [$db findMaster $clock(branch_cell)] "${name}_delay_$i"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_delay_${i}_out"]
        [$inst findITerm X] connect $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    lappend lines [format "tap %s: registers at %.3f ns, %d buffers added" $name [dict get $means $tap_net] $count]
}
set branch_pins {}
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_branch_* [$inst getName]]} {
        lappend branch_pins $inst
    }
}
foreach gate $gates {
    set registers [lmap inst [downstream_sinks [[$gate findITerm GCLK] getNet]] {expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] ? $inst : [continue]}}]
    if {![llength $registers]} {
        continue
    }
    set clock_pin [$gate findITerm CLK]
    set region [clock_region $gate]

    # the feed whose arrival best matches, chosen again once from the measured result
    for {set pass 0} {$pass < 2} {incr pass} {
        estimate_parasitics -placement
        set gated_mean [mean_arrival $registers]
        if {abs($gated_mean - $target) < $stage_delay / 2} {
            break
        }
        set wanted [expr {[late_arrival $gate CLK] - ($gated_mean - $target)}]
        set best {}
        foreach inst $branch_pins {
            set name [$inst getName]
            if {![string match clock_trunk_* $name] && ![string match clock_branch_body_* $name] && ![string match clock_branch_${region}_* $name]} {
                continue
            }
            set error [expr {abs([late_arrival $inst A] - $wanted)}]
            if {$best eq "" || $error < $best_error} {
                set best $inst
                set best_error $error
            }
        }
        $clock_pin disconnect
        $clock_pin connect [[$best findITerm A] getNet]
    }

    # what is still early takes buffers ahead of the gate
    estimate_parasitics -placement
    set gated_mean [mean_arrival $registers]
    set count [expr {round(($target - $gated_mean) / $stage_delay)}]
    if {$count > 0} {
        set location [$gate getLocation]
        set feed [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect [buffer_path "[$gate getName]_delay" $clock(branch_cell) [list $location $location] $count $feed]
        estimate_parasitics -placement
        set gated_mean [mean_arrival $registers]
    }
    lappend lines [format "clock gate %s: registers at %.3f ns, fed from %s with %d buffers" [$gate getName] \
        $gated_mean [[$clock_pin getNet] getName] [expr {max(0, $count)}]]
}
write_report $reports/clock_balance.txt [join $lines "\n"]
detailed_placement
estimate_parasitics -placement
report_clock_tree $reports/clock_tree.txt [lmap value $distribution_point {dbu_to_um $value}]

check_placement -verbose
connect_supplies
report_cell_count $reports/clock_tree_cells.txt
write_db $build/9_clock_tree.odb
