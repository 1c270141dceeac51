source flow/settings.tcl
source flow/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set database $::env(ODB)

proc fail {message} {
    puts "FAIL reset paths: $message"
    exit 1
}

# inputs: a missing one fails the check
foreach file [list $database {*}$corners($corner)] {
    if {![file readable $file]} {
        fail "$file cannot be read"
    }
}
read_db $database
foreach lib $corners($corner) {
    read_liberty $lib
}
read_mode_sdc $mode
if {[info exists ::env(SPEF)]} {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
} else {
    set_wire_parasitics $corner
}

# A bad input for the check's own failing case: a host clock far shorter than any clear path
if {[info exists ::env(HOST_PERIOD)]} {
    create_clock -name host_rx_clk -period $::env(HOST_PERIOD) [get_ports host_rx_clk]
}

# Clear and set pins are timing arcs only while this is set, so the paths below exist for the timer
set ::sta_preset_clear_arcs_enabled 1

set host_data [all_registers -clock host_rx_clk -data_pins]
set core_clears [all_registers -clock clk -async_pins]
set all_clears [all_registers -async_pins]
set requests [get_cells -hierarchical {*core_hold_reg *link_hold_reg}]
if {[llength $host_data] == 0 || [llength $core_clears] == 0 || [llength $requests] != 2} {
    fail "$mode $corner: [llength $host_data] host data pins, [llength $core_clears] core clear pins, [llength $requests] reset request registers"
}


# The host side takes the core reset only as data through synchronizers (its view of the core
# reset and the FIFO pointers): no other host register may see a path from the core reset
# request through a core register's clear.
set leaks {}
set synchronized 0
foreach path_end [find_timing_paths -from $requests -through $core_clears -to $host_data \
        -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [$path_end pin]]
    if {[string match {*_sync.stage1_reg/D} $endpoint]} {
        incr synchronized
    } else {
        lappend leaks $endpoint
    }
}
puts "reset paths $mode $corner: core reset into host registers, [llength $leaks] outside a synchronizer, $synchronized into one"
if {[llength $leaks]} {
    puts [join [lrange [lsort $leaks] 0 19] "\n"]
    fail "$mode $corner: [llength $leaks] host-domain data pins see the core reset request through a clear"
}

# Every path from a reset request through a clear into a register of the host clock settles
# within the host period.
set paths [find_timing_paths -from $requests -through $all_clears -to $host_data \
    -path_delay max -group_path_count 100000 -endpoint_path_count 1]
set worst ""
foreach path_end $paths {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name [$path_end pin]]
    }
}
# In shift every clear follows rst_n, so the requests must reach none; in the other modes a
# missing path means the check found nothing to time.
if {$mode eq "shift"} {
    if {$worst ne ""} {
        fail "$mode $corner: [llength $paths] paths from a reset request through a clear, where the scan bypass should leave none"
    }
    puts "PASS reset paths $mode $corner: no path from a reset request through a clear"
    exit 0
}
if {$worst eq ""} {
    fail "$mode $corner: no path from a reset request through a clear was found"
}
puts [format "reset paths %s %s: %d endpoints through a clear, worst setup slack %.3f ns at %s" \
    $mode $corner [llength $paths] [sta::time_sta_ui $worst] $worst_pin]
if {$worst < 0} {
    fail [format "%s %s: a path through a clear misses the host period by %.3f ns at %s" \
        $mode $corner [expr {-[sta::time_sta_ui $worst]}] $worst_pin]
}
puts "PASS reset paths $mode $corner"
