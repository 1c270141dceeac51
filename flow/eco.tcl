source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports
set round $::env(ROUND)
set corner $::env(CORNER)
set mode $::env(MODE)
set tag ${round}_$mode
set index [expr {[info exists ::env(INDEX)] ? $::env(INDEX) : 1}]

# One corner a session, as in the repair after the tree: with two loaded, the forwarded clocks'
# latency mixes them and the control ports read 6 ns of false hold misses.
read_db $::env(INPUT)
foreach lib $corners($corner) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
set_wire_parasitics $corner
set_dont_use [concat $kit(dont_use) $route(dont_use)]
set block [ord::get_db_block]

# Every net takes the extracted parasitics. A net that the edits make or change takes the
# placement estimate in their place, since the estimate sets the source that repair falls back
# on. Repair refuses an estimate set before global routing turns incremental (EST-0104), so
# each round estimates inside its edits and reads the extraction again.
read_spef $::env(SPEF)

proc timing_summary {} {
    with_output_to_variable summary {
        report_worst_slack -max
        report_tns -max
        report_worst_slack -min
        report_tns -min
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
        report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
    }
    return $summary
}
write_report $reports/eco_${tag}_${index}_before_timing.txt "mode $mode, corner $corner\n[timing_summary]"
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
}
write_report $reports/eco_${tag}_${index}_before_paths.txt $paths

# each net's pins with their cells' masters and places, to find the nets that the edits touch (a cell
# resized in place changes its pins' shapes)
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

set_routing_layers -signal [join $groute(signal_layers) -] -clock [join $groute(clock_layers) -]
foreach {layer adjustment} $groute(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# One round: decap and fill come out so that new cells find room, the edits are placed, every net
# whose pins changed or moved loses its old wires (the router would keep them), and decap and fill
# go back before the router runs, since decap placed after routing can break Metal1 spacing.
proc eco_round {name edits} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            odb::dbInst_destroy $inst
        }
    }
    set before [net_pins]
    global_route -start_incremental
    uplevel #0 $edits
    detailed_placement -max_displacement $::repair(max_displacement)
    set touched 0
    dict for {net pins} [net_pins] {
        if {[dict exists $before $net] && [dict get $before $net] eq $pins} {
            continue
        }
        set wire [[$::block findNet $net] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    global_route -end_incremental -congestion_report_file $::reports/eco_${name}_congestion.rpt
    filler_placement -prefix FILL_ [concat $::decap(cells) $::decap(fill_cells)]
    connect_supplies
    if {$touched} {
        set_routing_layers -signal [join $::droute(layers) -] -clock [join $::groute(clock_layers) -]
        detailed_route -output_drc $::reports/eco_${::tag}_route_drc.rpt -verbose 1
    }
    set_routing_layers -signal [join $::groute(signal_layers) -] -clock [join $::groute(clock_layers) -]
    return $touched
}

# Parasitics of a round's routed result, extracted in a session of its own (extraction drops the
# router's patches from the database that it reads) and scaled for the corner
proc extract_round {odb} {
    set spef [file rootname $odb].spef
    exec env INPUT=$odb OUTPUT=$spef openroad -no_init -exit flow/extract.tcl > [file rootname $odb]_extract.log 2>@1
    set scale [dict get $::eco(capacitance_scale) $::corner]
    exec sed -i "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef
    read_spef $spef
    file delete $spef
}

# antennas that the new wires made
proc repair_new_antennas {name} {
    set antenna_nets [check_antennas -report_file $::reports/eco_${name}_antenna.rpt]
    for {set count 1} {$antenna_nets > 0 && $count <= $::eco(antenna_rounds)} {incr count} {
        eco_round ${name}_antenna_$count {
            repair_antennas $antenna(diode) -iterations 1 -ratio_margin $antenna(ratio_margin)
        }
        set antenna_nets [check_antennas -report_file $::reports/eco_${name}_antenna.rpt]
    }
    return $antenna_nets
}

# A setup round at the slow corner: setup, and hold, which the gated clock at the memory collars
# can miss at this corner too. The electrical round ahead of the first setup round has buffered
# every net over its bound, so this round changes only what setup needs, and hold repair then reads
# the extraction on every net that it does not change. The Makefile repeats it, one round a session, on
# a fresh extraction while setup is short of eco(setup_target) and improves. A hold round at the
# fast corner, one mode a session: the pads' delay cells and hold. Antennas that the new wires make
# follow each round.
# Setup repair reads the placement estimate on every net and sizes, swaps and clones only. With the
# extraction read in, its first move on run r16 stopped on a net that the incremental global route
# found to reach 1 of its 8 pins (RSZ-0074), with rebuffering skipped or not.
set edits(setup) {
    set_max_transition $eco(max_slew) [current_design]
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 -skip_buffering
    read_spef $::env(SPEF)
    repair_timing -hold -hold_margin $eco(hold_margin)
}
# A buffer that mends a macro input's slew shortens that input's hold at this corner too (run r16:
# the chirp table's A_BIST_WEN, from the collar's gated clock, at -0.04 ns), so hold is repaired
# after the buffers.
set edits(electrical) {
    buffer_violators
    estimate_parasitics -placement
    read_spef $::env(SPEF)
    repair_timing -hold -hold_margin $eco(hold_margin)
}
proc electrical_count {} {
    set count 0
    foreach kind {max_slew max_capacitance} {
        incr count [llength [check_rows $kind]]
    }
    incr count [expr {[llength [clock_pin_slews]] / 2}]
    return $count
}
set edits(hold) {
    delay_pads $repair(pad_hold_margin) {}
    estimate_parasitics -placement
    read_spef $::env(SPEF)
    repair_timing -hold -hold_margin $eco(hold_margin)
}
# An electrical round at the slow corner, on the extraction: repair_design judges each net by its
# own estimate, so nets that the router detoured (run r6: 42 pins up to 2.90 ns around the lower
# bank row) and a macro output near its load limit kept their misses. Each pin over the bound in
# the extraction gets a buffer on its net: beside the driver where the driver is a macro (its pin
# then sees one short wire), else halfway between the driver and its loads' centre, so that each
# half of the wire carries half the length. A register's clock pin over the bound at this corner
# (a sink hung on a long branch of an upper tree net) gets a clock buffer beside its net's driver,
# which then drives it and the other sinks within the cluster diameter of it: the upper net loses
# that branch's wire, and the sink sits one buffer deeper, as its neighbours behind leaf buffers do.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc check_rows {kind} {
    # the report's own error stops the round (with_output_to_variable would swallow it)
    sta::redirect_string_begin
    set failed [catch {report_check_types -$kind -violators -digits 4 -no_line_splits} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "eco: report_check_types -$kind failed: $message"
    }
    if {[string trim $text] ne "" && ![regexp {\n-{20,}\n} $text]} {
        error "eco: report_check_types -$kind gave no table: $text"
    }
    set rows {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s*\((VIOLATED|MET)\)} $line -> pin limit value slack]} {
            lappend rows [list $pin $limit $value]
        } elseif {[regexp {^\S+\s+[-0-9.e+]+\s+[-0-9.e+]+\s+[-0-9.e+]+} $line]} {
            error "eco: unparsed line of report_check_types -$kind: $line"
        }
    }
    return $rows
}
proc clock_pin_slews {} {
    set over {}
    foreach sta_pin [all_registers -clock_pins] {
        set slew [get_property $sta_pin slew_max]
        if {![string is double -strict $slew]} {
            error "eco: no slew on [get_full_name $sta_pin]: $slew"
        }
        if {$slew > $::eco(clock_slew)} {
            lappend over $sta_pin $slew
        }
    }
    return [lsort -stride 2 -index 1 -real -decreasing $over]
}
proc buffer_violators {} {
    set nets {}
    set clock_pins {}
    set skipped {}
    foreach kind {max_slew max_capacitance} {
        foreach row [check_rows $kind] {
            lassign $row pin limit value
            set sta_pin [get_pins -quiet $pin]
            if {[llength $sta_pin] != 1} {
                lappend skipped "$pin (a port)"
                continue
            }
            set iterm [sta::sta_to_db_pin $sta_pin]
            set net [$iterm getNet]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "" || [[[$driver getInst] getMaster] isPad] || [llength [$net getBTerms]]} {
                lappend skipped "$pin (pad or port net [$net getName])"
                continue
            }
            set sta_net [get_nets -of_objects $sta_pin]
            if {![dict exists $nets [$net getName]]} {
                dict set nets [$net getName] [list $sta_net $driver "$kind $pin $value (limit $limit)"]
            }
        }
    }
    # OpenSTA's clock-path transition limit did not flag these pins (run r6's database), so the
    # registers' and macros' clock pins are read one by one
    foreach {sta_pin slew} [clock_pin_slews] {
        set iterm [sta::sta_to_db_pin $sta_pin]
        set net [$iterm getNet]
        if {![dict exists $clock_pins [$net getName]]} {
            dict set clock_pins [$net getName] [list [get_nets -of_objects $sta_pin] $iterm \
                [format "clock pin %s %.4f (bound %.4f)" [get_full_name $sta_pin] $slew $::eco(clock_slew)]]
        }
    }
    set lines {}
    set count 0
    dict for {name entry} $nets {
        lassign $entry sta_net driver reason
        set net [$driver getNet]
        lassign [pin_center $driver] dx dy
        if {[[[$driver getInst] getMaster] isBlock]} {
            set x $dx
            set y $dy
        } else {
            set sum_x 0
            set sum_y 0
            set loads 0
            foreach iterm [$net getITerms] {
                if {$iterm ne $driver} {
                    lassign [pin_center $iterm] lx ly
                    incr sum_x $lx
                    incr sum_y $ly
                    incr loads
                }
            }
            set x [expr {($dx + $sum_x / $loads) / 2}]
            set y [expr {($dy + $sum_y / $loads) / 2}]
        }
        set buffer eco_electrical_[incr count]
        insert_buffer -net $sta_net -buffer_cell $::eco(electrical_buffer) -buffer_name $buffer \
            -net_name ${buffer}_net -location [list [dbu_to_um $x] [dbu_to_um $y]]
        lappend lines [format "%s on %s at (%.1f, %.1f): %s" $buffer $name [dbu_to_um $x] [dbu_to_um $y] $reason]
    }
    set reach [um_to_dbu $::clock(cluster_diameter)]
    dict for {name entry} $clock_pins {
        lassign $entry sta_net worst reason
        lassign [pin_center $worst] x y
        set driver ""
        foreach iterm [[$worst getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "eco: clock net $name has no driver"
        }
        lassign [pin_center $driver] bx by
        set loads {}
        set names {}
        foreach sta_pin [get_pins -of_objects $sta_net] {
            set iterm [sta::sta_to_db_pin $sta_pin]
            if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
                continue
            }
            lassign [pin_center $iterm] lx ly
            if {abs($lx - $x) + abs($ly - $y) <= $reach} {
                lappend loads $sta_pin
                lappend names [get_full_name $sta_pin]
            }
        }
        set buffer eco_clock_[incr count]
        insert_buffer -net $sta_net -load_pins $loads -buffer_cell $::eco(clock_buffer) \
            -buffer_name $buffer -net_name ${buffer}_net -location [list [dbu_to_um $bx] [dbu_to_um $by]]
        lappend lines [format "%s on %s at (%.1f, %.1f) for %s: %s" $buffer $name [dbu_to_um $bx] [dbu_to_um $by] $names $reason]
    }
    foreach pin $skipped {
        lappend lines "left: $pin"
    }
    write_report $::reports/eco_${::tag}_${::index}_buffers.txt [join $lines "\n"]
}

if {$round eq "electrical"} {
    set_max_transition $eco(max_slew) [current_design]
    set electrical_before [electrical_count]
}
set before [list [sta::worst_slack -max] [sta::worst_slack -min]]
set name ${tag}_$index
set touched [eco_round $name $edits($round)]
set estimated [list [sta::worst_slack -max] [sta::worst_slack -min]]
set antenna_nets [repair_new_antennas $name]
check_placement -verbose
set odb [file rootname $::env(OUTPUT)]_edited.odb
write_db $odb
extract_round $odb
set after [list [sta::worst_slack -max] [sta::worst_slack -min]]
set electrical ""
if {$round eq "electrical"} {
    set electrical [format "electrical: %d pins over the bounds before, %d after (extracted; pad pins counted)" \
        $electrical_before [electrical_count]]
}

# A round is kept unless it leaves setup or hold missing by more than before, and a setup round
# also unless it leaves setup worse.
lassign $before setup_before hold_before
lassign $after setup_after hold_after
set worse [expr {$setup_after < min($setup_before, 0.0) - 0.01 || $hold_after < min($hold_before, 0.0) - 0.01}]
if {$round eq "setup" && $setup_after < $setup_before} {
    set worse 1
}
set again [expr {$round eq "setup" && !$worse && $setup_after < $eco(setup_target) && $setup_after > $setup_before + 0.01}]
write_report $reports/eco_${name}_round.txt [join [list \
    [format "before: setup %.3f ns, hold %.3f ns (extracted)" {*}$before] \
    [format "edited: %d nets touched, %d antenna nets; estimated setup %.3f ns, hold %.3f ns" $touched $antenna_nets {*}$estimated] \
    [format "after: setup %.3f ns, hold %.3f ns (extracted)" {*}$after] \
    {*}[expr {$electrical eq "" ? {} : [list $electrical]}] \
    [expr {$worse ? "kept: the input, the round made timing worse" : "kept: the round"}] \
    [expr {$again ? "next: again" : "next: done"}]] "\n"]
write_report $reports/eco_${name}_after_timing.txt "mode $mode, corner $corner, extracted after the round\n[timing_summary]"

set markers 0
if {[file exists $reports/eco_${tag}_route_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [exec cat $reports/eco_${tag}_route_drc.rpt]]]
}
write_report $reports/eco_${name}_summary.txt "nets_touched $touched\nrouter_markers $markers\nantenna_nets $antenna_nets"
report_cell_count $reports/eco_${name}_cells.txt
file copy -force [expr {$worse ? $::env(INPUT) : $odb}] $::env(OUTPUT)
file delete $odb
