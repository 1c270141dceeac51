source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports
set round $::env(ROUND)
set corner $::env(CORNER)

# One corner a session, as in the repair after the tree: with two loaded, the forwarded clocks'
# latency mixes them and the control ports read 6 ns of false hold misses.
read_db $::env(INPUT)
foreach lib $corners($corner) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
source $kit(rc_script)
set_dont_use $kit(dont_use)
read_spef $::env(SPEF)
set block [ord::get_db_block]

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
write_report $reports/eco_${round}_before_timing.txt [timing_summary]
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
}
write_report $reports/eco_${round}_before_paths.txt $paths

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
    detailed_placement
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
        detailed_route -output_drc $::reports/eco_${::round}_route_drc.rpt -verbose 1
    }
    set_routing_layers -signal [join $::groute(signal_layers) -] -clock [join $::groute(clock_layers) -]
    return $touched
}

# Setup round at the slow corner: the antennas of the routed wires, slew, capacitance and fanout,
# with a slew bound well inside Liberty's 2.5 ns so that the long wires behind size-1 gates get
# buffers (they took 2.4 ns a stage on the BIST control paths),
# setup, and hold, which the late gated clock at the memory collars misses at this corner too.
# Hold round at the fast corner: hold alone.
set edits(setup) {
    repair_antennas $antenna(diode) -iterations 1 -ratio_margin $antenna(ratio_margin)
    set_max_transition $eco(max_slew) [current_design]
    repair_design
    repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
    repair_timing -hold -hold_margin $eco(hold_margin)
}
set edits(hold) {
    repair_timing -hold -hold_margin $eco(hold_margin)
}
set touched [eco_round $round $edits($round)]
puts "nets touched by the ECO: $touched"

# antennas that the new wires made
set antenna_nets [check_antennas -report_file $reports/eco_${round}_antenna.rpt]
for {set count 1} {$antenna_nets > 0 && $count <= $eco(antenna_rounds)} {incr count} {
    eco_round ${round}_antenna_$count {
        repair_antennas $antenna(diode) -iterations 1 -ratio_margin $antenna(ratio_margin)
    }
    set antenna_nets [check_antennas -report_file $reports/eco_${round}_antenna.rpt]
}
check_placement -verbose

set markers 0
if {[file exists $reports/eco_${round}_route_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [exec cat $reports/eco_${round}_route_drc.rpt]]]
}
write_report $reports/eco_${round}_summary.txt "nets_touched $touched\nrouter_markers $markers\nantenna_nets $antenna_nets"
report_cell_count $reports/eco_${round}_cells.txt
write_db $::env(OUTPUT)
