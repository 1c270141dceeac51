source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports
set mode $::env(MODE)
set corner $::env(CORNER)

# the patched database on its own extraction, one mode and corner a session
read_db $build/13_final.odb
foreach lib $corners($corner) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
read_spef $build/13_final_$corner.spef

# the worst slacks, and the paths through each patch cell and into its inputs
set through {}
foreach line [split [string trim [exec cat $reports/patch_cells.txt]] "\n"] {
    if {[regexp {^(spare_\S+) } $line -> name]} {
        lappend through $name
    }
}
with_output_to_variable summary {
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file $reports/patch_timing_${mode}_$corner.txt
write_report $file "mode $mode, corner $corner\n$summary"
foreach name $through {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        report_checks -path_delay max -through $pin -format end -digits 4 >> $file
        report_checks -path_delay min -through $pin -format end -digits 4 >> $file
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == false && direction == input"] {
        report_checks -path_delay max -to $pin -format end -digits 4 >> $file
        report_checks -path_delay min -to $pin -format end -digits 4 >> $file
    }
}
set endpoints [regexp -all {\nEndpoint} [exec cat $file]]
if {$endpoints < [llength $through]} {
    error "patch timing: $endpoints paths written for [llength $through] patch cells"
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup < 0 || $hold < 0} {
    error [format "patch timing: %s at %s, setup %.4f ns, hold %.4f ns" $mode $corner $setup $hold]
}
