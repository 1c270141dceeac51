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

# the worst paths overall and through each patch cell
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
    foreach name $through {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            if {[llength [get_nets -quiet -of_objects $pin]]} {
                report_checks -path_delay max -through $pin -format end -digits 4
                report_checks -path_delay min -through $pin -format end -digits 4
            }
        }
    }
}
write_report $reports/patch_timing_${mode}_$corner.txt "mode $mode, corner $corner\n$summary"
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup < 0 || $hold < 0} {
    error [format "patch timing: %s at %s, setup %.4f ns, hold %.4f ns" $mode $corner $setup $hold]
}
