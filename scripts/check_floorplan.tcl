set failures 0
proc verdict {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

# inputs: a missing one fails the check
set database $::env(ODB)
# the scan stage's report beside the database, or the one that SCAN_REPORT names
set scan_report [file join [file dirname $database] reports scan_cells.txt]
if {[info exists ::env(SCAN_REPORT)]} {
    set scan_report $::env(SCAN_REPORT)
}
foreach file [list flow/settings.tcl flow/common.tcl $database $scan_report] {
    if {![file readable $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}
source flow/settings.tcl
source flow/common.tcl
read_db $database
read_libraries
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [empty_corner] corner_x corner_y core_right core_top

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# utilization over the L; the 52% target holds for the final database, so a placed one is held
# below an upper bound that leaves room for the clock tree, repair and decap
lassign $floorplan(core) left bottom right top
set l_area [expr {($right - $left) * ($top - $bottom) - [dbu_to_um [expr {$core_right - $corner_x}]] * [dbu_to_um [expr {$core_top - $corner_y}]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isCore] && ![$master isFiller])} {
        set used [expr {$used + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $used / $l_area}]
verdict [expr {$utilization <= $place(max_utilization_pct)}] \
    [format "utilization over the L %.1f%% (%.0f of %.0f um2), at most %s%% here, 52%% on the final database" \
    $utilization $used $l_area $place(max_utilization_pct)]

# empty corner: at least 35% x 40% of the core box, with no row, cell or signal wire
lassign $floorplan(empty_corner_fraction) width_share height_share
verdict [expr {$core_right - $corner_x >= $width_share * ([um_to_dbu $right] - [um_to_dbu $left])
    && $core_top - $corner_y >= $height_share * ([um_to_dbu $top] - [um_to_dbu $bottom])}] \
    [format "empty corner %.2f x %.2f um from (%.2f, %.2f)" [dbu_to_um [expr {$core_right - $corner_x}]] \
    [dbu_to_um [expr {$core_top - $corner_y}]] [dbu_to_um $corner_x] [dbu_to_um $corner_y]]
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $corner_x $corner_y $core_right $core_top]} {
        lappend intruders [$inst getName]
    }
}
verdict [expr {![llength $intruders]}] "no instance in the empty corner [lrange $intruders 0 4]"
set rows 0
foreach row [$block getRows] {
    incr rows [overlaps [$row getBBox] $corner_x $corner_y $core_right $core_top]
}
verdict [expr {$rows == 0}] "no row in the empty corner ($rows found)"
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $corner_x && [$box yMin] <= $corner_y && [$box xMax] >= $core_right && [$box yMax] >= $core_top} {
        set covered 1
    }
}
verdict $covered "a hard placement blockage covers the empty corner"
# The Metal1 rail on the corner's south edge and its via landings belong to the row below, so the
# obstructions may start up to 1 um above that edge, and supply shapes that cross it are allowed.
set rail_edge [expr {$corner_y + [um_to_dbu 1.0]}]
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $corner_x && [$box yMin] <= $rail_edge && [$box xMax] >= $core_right && [$box yMax] >= $core_top} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
set signal_layers [signal_layers]
set open_layers [lmap layer $signal_layers {expr {$layer in $blocked_layers ? [continue] : $layer}}]
verdict [expr {![llength $open_layers]}] "routing obstructions close the empty corner on $signal_layers (open: $open_layers)"
set wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] in $signal_layers && [$box yMin] >= $corner_y
                    && [overlaps $box $corner_x $corner_y $core_right $core_top]} {
                    incr wires
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        set paths [odb::dbWirePathItr]
        $paths begin [$net getWire]
        set path [odb::dbWirePath]
        set step [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {![$shape isVia] && [overlaps $shape $corner_x $corner_y $core_right $core_top]} {
                    incr wires
                }
            }
        }
    }
}
verdict [expr {$wires == 0}] "no wire on $signal_layers in the empty corner ($wires found)"

# signal layers: Metal5 at the top, in the settings and in the database
set top_layer [lindex $route(signal_layers) 1]
verdict [expr {$top_layer eq "Metal5"}] "signals route up to $top_layer"
set max_level [$block getMaxRoutingLayer]
verdict [expr {$max_level > 0 && $max_level <= [[$tech findLayer Metal5] getRoutingLevel]}] \
    "the database routes signals up to routing level $max_level (Metal5 is [[$tech findLayer Metal5] getRoutingLevel])"

# pad sides, as in the plan's pin table
set die [$block getDieArea]
proc side {box} {
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
    set width [$die dx]
    set height [$die dy]
    set distances [list north [expr {$height - $y}] south $y east [expr {$width - $x}] west $x]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
proc planned_side {port} {
    switch -glob $port {
        band_a_* { return north }
        band_b_* { return east }
        host_* { return west }
        default { return south }
    }
}
set misplaced {}
set signal_pads 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set port [$bterm getName]
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        lappend misplaced "$port (no pad)"
        continue
    }
    incr signal_pads
    set where [side [$pad getBBox]]
    dict lappend sides $where $pad
    if {$where ne [planned_side $port]} {
        lappend misplaced "$port ($where)"
    }
}
verdict [expr {![llength $misplaced] && $signal_pads == 54}] "$signal_pads signal pads on their planned sides $misplaced"
set supply_plan {north {1 1 1 1} east {1 1 1 1} west {2 2 1 1} south {2 2 2 2}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
        dict incr supplies "[side [$inst getBBox]] $master"
    }
}
dict for {where counts} $supply_plan {
    set found [lmap master {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
        expr {[dict exists $supplies "$where $master"] ? [dict get $supplies "$where $master"] : 0}
    }]
    verdict [expr {$found eq $counts}] "$where supply pads VDD, VSS, IOVDD, IOVSS: $found (planned $counts)"
}

# Sample pads are the ones nearest the empty corner: band A's east of every other north pad, band B's
# north of every other east pad.
foreach {where prefix axis} {north u_pad_band_a_sample x east u_pad_band_b_sample y} {
    set sample_low {}
    set other_high {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [side [$inst getBBox]] ne $where} {
            continue
        }
        set box [$inst getBBox]
        set low [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]
        set high [expr {$axis eq "x" ? [$box xMax] : [$box yMax]}]
        if {[string match $prefix* [$inst getName]]} {
            set sample_low [expr {$sample_low eq "" ? $low : min($sample_low, $low)}]
        } else {
            set other_high [expr {$other_high eq "" ? $high : max($other_high, $high)}]
        }
    }
    verdict [expr {$sample_low ne "" && $other_high ne "" && $sample_low >= $other_high}] \
        "$where sample pads nearest the empty corner"
}

# macros: found by master and path, oriented as planned, clear of the corner, 80 um apart
set macros {}
foreach macro $floorplan(macros) {
    lassign $macro path master slot orient
    if {[catch {find_macro $path $master} inst]} {
        verdict 0 $inst
        continue
    }
    set turned [string match *u_sine_* $path]
    set planned [expr {$turned ? "R90" : ($orient in {R0 MX} ? $orient : "R0 or MX")}]
    verdict [expr {[$inst getOrient] eq $orient && $orient eq $planned}] \
        "$path [$inst getOrient] (plan: $planned, pins [expr {$turned ? "east" : ($orient eq "MX" ? "up" : "down")}])"
    verdict [expr {![overlaps [$inst getBBox] $corner_x $corner_y $core_right $core_top]}] "$path clear of the empty corner"
    lappend macros $inst
}
set masters 0
foreach inst [$block getInsts] {
    incr masters [[$inst getMaster] isBlock]
}
verdict [expr {$masters == 9 && [llength $macros] == 9}] "nine macros ($masters in the database)"
set narrowest ""
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set x_gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set y_gap [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [dbu_to_um [expr {max($x_gap, $y_gap)}]]
        if {$narrowest eq "" || $gap < [lindex $narrowest 0]} {
            set narrowest [list $gap [[lindex $macros $i] getName] [[lindex $macros $j] getName]]
        }
    }
}
verdict [expr {[lindex $narrowest 0] >= $floorplan(min_channel)}] \
    [format "narrowest macro channel %.2f um, between %s and %s (at least %s)" {*}$narrowest $floorplan(min_channel)]

# scan: every flip-flop of the design is a scan flop (spares and clock gates aside); the chains
# are stitched after placement
set stage [dict create {*}[split [string trim [exec cat $scan_report]]]]
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![string match sg13g2_*df* [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan_flops
    } else {
        lappend plain [$inst getName]
    }
}
verdict [expr {![llength $plain] && $scan_flops == [dict get $stage scan_flops]}] \
    "$scan_flops scan flops, [dict get $stage scan_flops] after scan replacement [lrange $plain 0 4]"
verdict [expr {$scan(max_chains) == 8}] "eight scan chains planned ($scan(max_chains)); stitching is not judged before it is done"

puts "check_floorplan: $failures failures"
if {$failures} {
    exit 1
}
