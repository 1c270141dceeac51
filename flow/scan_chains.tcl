source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports

read_db $build/7_detail_place.odb
read_libraries
read_mode_sdc func
set_wire_parasitics slow
set_routing_layers -signal [join $route(signal_layers) -]
set_dont_use [concat $kit(dont_use) $route(dont_use)]
set block [ord::get_db_block]

proc pad_pin_net {pad pin} {
    set inst [$::block findInst $pad]
    if {$inst eq "NULL"} {
        error "pad $pad not found"
    }
    return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The pad whose core net clocks a register, traced back through buffers, inverters and clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            return [$source getName]
        }
        set next ""
        foreach pin {CLK A} {
            set iterm [$source findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "" || ![string match {sg13g2_[bil]*} $master] && ![string match sg13g2_slgcp* $master]} {
            return ""
        }
        set net $next
    }
    return ""
}

# scan flops by the clock that shifts them
set clock_pads [lsort -unique [lmap chain $stitch(chains) {lindex $chain 3}]]
foreach pad $clock_pads {
    set flops($pad) {}
}
set unclocked {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set root [clock_root $inst]
    if {$root ni $clock_pads} {
        lappend unclocked [$inst getName]
        continue
    }
    lappend flops($root) $inst
}
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops on no chain clock: [lrange $unclocked 0 9]"
}

# A synchronizer's first stage is linked straight into its second, so that it feeds that flop
# alone and no chain ends on it.
proc units {insts} {
    set by_name {}
    foreach inst $insts {
        dict set by_name [$inst getName] $inst
    }
    set units {}
    foreach inst $insts {
        set name [$inst getName]
        if {[string match *.stage2_reg $name] && [dict exists $by_name [string range $name 0 end-10]stage1_reg]} {
            continue
        }
        if {[string match *.stage1_reg $name] && [dict exists $by_name [string range $name 0 end-10]stage2_reg]} {
            lappend units [list $inst [dict get $by_name [string range $name 0 end-10]stage2_reg]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# order along the bands
set core_bottom [[$block getCoreArea] yMin]
set band [um_to_dbu $stitch(band_height)]
proc band_key {unit} {
    lassign [center [lindex $unit 0]] x y
    set row [expr {($y - $::core_bottom) / $::band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}
proc ordered {units} {
    set keyed [lmap unit $units {list {*}[band_key $unit] $unit}]
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Scan-out multiplexers: the cells of the scan-out pad's fan-in cone, down to four levels, that the
# scan-in net reaches. The chain is placed between that net and these cells.
proc scan_out_cone {out_pad in_net} {
    set out_net [pad_pin_net $out_pad c2p]
    set depth_of {}
    set frontier [list $out_net]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            set driver [driver_of $net]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isPad] || [$master isBlock]} {
                continue
            }
            dict set depth_of $inst $depth
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    set by_depth [lsort -integer -decreasing -index 0 [lmap {inst depth} $depth_of {list $depth $inst}]]
    set reached [list $in_net]
    set path {}
    foreach entry $by_depth {
        set inst [lindex $entry 1]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] in $reached} {
                lappend path $inst
                lappend reached [[output_of $inst] getNet]
                break
            }
        }
    }
    if {![llength $path]} {
        error "scan-in net [$in_net getName] reaches no cell ahead of $out_pad"
    }
    return [list $out_net $path]
}

# The chain's end replaces the scan-in net along the cone. A cell whose output also feeds logic
# outside the cone is copied, and only the cone takes the copy.
proc rewire_cone {chain out_net path in_net last_net} {
    set replace [dict create $in_net $last_net]
    set clones 0
    foreach inst $path {
        set output [output_of $inst]
        set own 1
        if {[$output getNet] ne $out_net} {
            foreach load [[$output getNet] getITerms] {
                if {$load ne $output && [$load getInst] ni $path} {
                    set own 0
                }
            }
        }
        if {$own} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [dict exists $replace [$iterm getNet]]} {
                    set net [dict get $replace [$iterm getNet]]
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            continue
        }
        set copy [odb::dbInst_create $::block [$inst getMaster] "scan_out_${chain}_$clones"]
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        $copy setOrient [$inst getOrient]
        $copy setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            if {[dict exists $replace $net]} {
                set net [dict get $replace $net]
            }
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set copy_net [odb::dbNet_create $::block "scan_out_${chain}_${clones}_out"]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        dict set replace [$output getNet] $copy_net
        incr clones
    }
    if {[dict exists $replace $out_net]} {
        error "scan-out net [$out_net getName] is driven by a shared cell"
    }
    return $clones
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [list $item {*}$rest]
        }
    }
    return $result
}

# chains: the clock domain's units split into equal runs along the bands, each run given to the
# chain whose pins lie nearest its ends
set chains_of {}
foreach chain $stitch(chains) {
    lassign $chain index in_pad out_pad clock_pad
    dict lappend chains_of $clock_pad $chain
}
set order {}
foreach clock_pad [dict keys $chains_of] {
    set chains [dict get $chains_of $clock_pad]
    set units [ordered [units $flops($clock_pad)]]
    set total [llength $flops($clock_pad)]
    set runs {}
    set run {}
    set count 0
    set cut 1
    foreach unit $units {
        lappend run $unit
        incr count [llength $unit]
        if {$cut < [llength $chains] && $count >= $cut * $total / double([llength $chains])} {
            lappend runs $run
            set run {}
            incr cut
        }
    }
    lappend runs $run

    # cost of each chain on each run, in either direction
    set cost {}
    foreach chain $chains {
        lassign $chain index in_pad out_pad
        set start [center [$block findInst $in_pad]]
        lassign [scan_out_cone $out_pad [pad_pin_net $in_pad p2c]] out_net path
        set end [center [lindex $path 0]]
        foreach run $runs {
            set first [center [lindex $run 0 0]]
            set last [center [lindex $run end end]]
            set forward [expr {[distance $start $first] + [distance $last $end]}]
            set backward [expr {[distance $start $last] + [distance $first $end]}]
            lappend cost [list $forward $backward]
        }
    }

    # every assignment of runs to chains
    set count [llength $chains]
    set best {}
    set best_cost 0
    for {set i 0} {$i < $count} {incr i} {
        lappend indices $i
    }
    foreach assignment [permutations $indices] {
        set sum 0
        for {set c 0} {$c < $count} {incr c} {
            lassign [lindex $cost [expr {$c * $count + [lindex $assignment $c]}]] forward backward
            set sum [expr {$sum + min($forward, $backward)}]
        }
        if {$best eq "" || $sum < $best_cost} {
            set best $assignment
            set best_cost $sum
        }
    }
    unset indices
    for {set c 0} {$c < $count} {incr c} {
        set run [lindex $runs [lindex $best $c]]
        lassign [lindex $cost [expr {$c * $count + [lindex $best $c]}]] forward backward
        if {$backward < $forward} {
            set run [lreverse $run]
        }
        dict set order [lindex $chains $c 0] [concat {*}$run]
    }
}

# stitching
set enable_net [pad_pin_net $stitch(enable_pad) p2c]
set report [open $reports/scan_chains.txt w]
set summary {}
set copies 0
foreach chain $stitch(chains) {
    lassign $chain index in_pad out_pad clock_pad
    set in_net [pad_pin_net $in_pad p2c]
    set previous $in_net
    set position 0
    set length 0
    set last_point {}
    puts $report [format "chain %d %s %s %d" $index [[pad_pin_net $in_pad pad] getName] [[pad_pin_net $out_pad pad] getName] \
        [llength [dict get $order $index]]]
    foreach inst [dict get $order $index] {
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set enable [$inst findITerm SCE]
        $enable disconnect
        $enable connect $enable_net
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_${index}_$position"]
            $output connect $previous
        }
        puts $report "  [string map {\\ {}} [$inst getName]]"
        if {$last_point ne ""} {
            incr length [distance $last_point [center $inst]]
        }
        set last_point [center $inst]
        incr position
    }
    lassign [scan_out_cone $out_pad $in_net] out_net path
    incr copies [rewire_cone $index $out_net $path $in_net $previous]
    set last [lindex [dict get $order $index] end]
    if {[string match *.stage1_reg [$last getName]]} {
        error "chain $index ends on a synchronizer's first stage [$last getName]"
    }
    lappend summary [format "chain %d length %d links_um %.0f scan_in %s scan_out %s clock %s" $index $position [dbu_to_um $length] \
        [[pad_pin_net $in_pad pad] getName] [[pad_pin_net $out_pad pad] getName] [[pad_pin_net $clock_pad pad] getName]]
}
close $report

# Buffering: the test pins, the long scan-in links and the tie cells, which synthesis shares over
# the whole die. Every mode holds the test pins constant, so their case analysis is lifted, or
# repair leaves their nets alone (scan_mode's pad drove 2.4 ns slews after routing).
foreach port [concat $stitch(enable_port) $stitch(held_ports)] {
    unset_case_analysis [get_ports $port]
}
repair_tie_fanout -max_fanout $stitch(tie_fanout) [lindex $synth(tie_high) 0]/[lindex $synth(tie_high) 1]
repair_tie_fanout -max_fanout $stitch(tie_fanout) [lindex $synth(tie_low) 0]/[lindex $synth(tie_low) 1]

# repair_tie_fanout leaves one tie cell beside each input, whatever its -max_fanout (run r6: 2,446
# tiehi cells for 2,446 inputs, 17,752 um2, 2.2% of the cell area). Ties within a short reach of
# each other are merged: one keeps its net and takes the other inputs, up to the fanout limit,
# and moves to the centre of its inputs; the others go. The legalization below places it.
proc share_ties {master radius max_fanout} {
    set reach [um_to_dbu $radius]
    set ties {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [[output_of $inst] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        lassign [$inst getLocation] x y
        lappend ties [list $x $y $inst $net $loads]
    }
    set ties [lsort -integer -index 0 $ties]
    set count [llength $ties]
    set gone [dict create]
    set kept 0
    for {set i 0} {$i < $count} {incr i} {
        if {[dict exists $gone $i]} {
            continue
        }
        lassign [lindex $ties $i] x y keeper net loads
        set fanout [llength $loads]
        set near {}
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $ties $j] xj yj
            if {$xj - $x > $reach} {
                break
            }
            if {![dict exists $gone $j] && abs($yj - $y) <= $reach} {
                lappend near [list [expr {abs($xj - $x) + abs($yj - $y)}] $j]
            }
        }
        foreach pair [lsort -integer -index 0 $near] {
            set j [lindex $pair 1]
            lassign [lindex $ties $j] - - other other_net other_loads
            if {[lindex $pair 0] > $reach || $fanout + [llength $other_loads] > $max_fanout} {
                continue
            }
            foreach iterm $other_loads {
                $iterm disconnect
                $iterm connect $net
                lappend loads $iterm
            }
            incr fanout [llength $other_loads]
            odb::dbInst_destroy $other
            odb::dbNet_destroy $other_net
            dict set gone $j 1
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] lx ly
            incr sum_x $lx
            incr sum_y $ly
        }
        if {[llength $loads] > 1} {
            $keeper setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        }
        incr kept
    }
    puts [format "share_ties %s: %d ties before, %d after (reach %s um, fanout at most %d)" \
        $master $count $kept $radius $max_fanout]
}
share_ties [lindex $synth(tie_high) 0] $stitch(tie_reach) $stitch(tie_fanout)
share_ties [lindex $synth(tie_low) 0] $stitch(tie_reach) $stitch(tie_fanout)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
connect_supplies

set links 0
foreach chain $summary {
    incr links [lindex $chain 3]
}
lappend summary "copied_cells $copies" "scan_flops $links"
write_report $reports/scan_summary.txt [join $summary "\n"]
report_cell_count $reports/scan_chains_cells.txt
write_db $build/8_scan_chains.odb
