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

# each net's pins with their cells' places, to find the nets that the edits touch
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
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

# A setup round at the slow corner: slew, capacitance and fanout (with a slew bound inside
# Liberty's 2.5 ns for the long wires), setup, and hold, which the gated clock at the memory
# collars can miss at this corner too. The Makefile repeats it, one round a session, on a fresh
# extraction while setup misses and improves. A hold round at the fast corner, one mode a
# session: the pads' delay cells and hold. Antennas that the new wires make follow each round.
set edits(setup) {
    set_max_transition $eco(max_slew) [current_design]
    repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
    estimate_parasitics -placement
    read_spef $::env(SPEF)
    repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
    repair_timing -hold -hold_margin $eco(hold_margin)
}
set edits(hold) {
    delay_pads $repair(pad_hold_margin) {}
    estimate_parasitics -placement
    read_spef $::env(SPEF)
    repair_timing -hold -hold_margin $eco(hold_margin)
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

# A round is kept unless it leaves setup or hold missing by more than before.
lassign $before setup_before hold_before
lassign $after setup_after hold_after
set worse [expr {$setup_after < min($setup_before, 0.0) - 0.01 || $hold_after < min($hold_before, 0.0) - 0.01}]
set again [expr {$round eq "setup" && !$worse && $setup_after < 0 && $setup_after > $setup_before + 0.01}]
write_report $reports/eco_${name}_round.txt [join [list \
    [format "before: setup %.3f ns, hold %.3f ns (extracted)" {*}$before] \
    [format "edited: %d nets touched, %d antenna nets; estimated setup %.3f ns, hold %.3f ns" $touched $antenna_nets {*}$estimated] \
    [format "after: setup %.3f ns, hold %.3f ns (extracted)" {*}$after] \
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
