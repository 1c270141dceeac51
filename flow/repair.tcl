source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports
set mode $::env(MODE)
set corner $::env(CORNER)
set step $::env(STEP)

# One corner a session: with two loaded, a forwarded clock's latency takes the slow corner's
# delays against the fast corner's data, and hold repair strings delay cells on the control ports.
read_db $::env(INPUT)
foreach lib $corners($corner) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
source $kit(rc_script)
set_routing_layers -signal [join $route(signal_layers) -]
set_dont_use $kit(dont_use)
estimate_parasitics -placement

# setup and electrical repair at the slow corner, hold at both
if {$corner eq "slow"} {
    repair_design
    repair_timing -setup -setup_margin $repair(setup_margin) -repair_tns 100
}
repair_timing -hold -hold_margin [dict get $repair(hold_margin) $mode] -max_buffer_percent $repair(max_hold_buffer_pct)

# Hold at the output pads. Repair puts no buffer between a pad and its port, so delay cells go
# ahead of the pad, one at a time, while the port still misses hold.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set port [get_ports [string map {\\ {}} [$bterm getName]]]
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        set input [$pad findITerm c2p]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        for {set count 0} {$count < $repair(max_pad_delay_cells) && [get_property $port slack_min] < [dict get $repair(hold_margin) $mode]} {incr count} {
            set net [$input getNet]
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set location [[$pin getInst] getLocation]
                }
            }
            set name "pad_delay_[$pad getName]_$count"
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $repair(pad_delay_cell)] $name]
            $cell setLocation {*}$location
            $cell setPlacementStatus PLACED
            $input disconnect
            [$cell findITerm A] connect $net
            set delayed [odb::dbNet_create $block $name]
            [$cell findITerm X] connect $delayed
            $input connect $delayed
            estimate_parasitics -placement
        }
        if {$count} {
            puts [format "%s: %d delay cells ahead of the pad, hold slack %.3f ns" [$bterm getName] $count [get_property $port slack_min]]
        }
    }
}
detailed_placement -max_displacement $repair(max_displacement)

# A second pass for what legalization moved: new buffers are pushed aside where rows are full.
estimate_parasitics -placement
if {$corner eq "slow"} {
    repair_timing -setup -setup_margin $repair(setup_margin) -repair_tns 100
}
repair_timing -hold -hold_margin [dict get $repair(hold_margin) $mode] -max_buffer_percent $repair(max_hold_buffer_pct)
detailed_placement -max_displacement $repair(max_displacement)
check_placement -verbose
connect_supplies

estimate_parasitics -placement
with_output_to_variable summary {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
}
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
}
write_report $reports/repair_${step}_timing.txt "mode $mode, corner $corner\n$summary"
write_report $reports/repair_${step}_paths.txt $paths
report_cell_count $reports/repair_${step}_cells.txt
write_db $::env(OUTPUT)
