set_thread_count $kit(threads)

proc read_libraries {} {
    foreach lib $::kit(slow_libs) {
        read_liberty $lib
    }
}

# Every object pattern in the SDC must match something. The queries are wrapped while the files are
# read, and each pattern of a query is tried on its own, so one unmatched bit of a list also fails.
proc read_mode_sdc {mode} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set patterns [lindex $args end]
            set options [lrange $args 0 end-1]
            foreach pattern $patterns {
                if {![llength [::loose_COMMAND -quiet {*}$options [list $pattern]]]} {
                    error "COMMAND $pattern matches nothing"
                }
            }
            return [::loose_COMMAND {*}$options $patterns]
        }]
    }
    set failed [catch {
        foreach file $::sdc($mode) {
            read_sdc $file
        }
    } message]
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        error "mode $mode: $message"
    }
}

# Wire parasitics ahead of extraction, by layer, with the capacitance scaled as the corner's
# extraction scales it
proc set_wire_parasitics {corner} {
    set scale [dict get $::route(capacitance_scale) $corner]
    foreach {layer resistance capacitance} $::route(layer_rc) {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $::route(via_resistance) {
        set_layer_rc -via $via -resistance $resistance
    }
    lassign $::route(wire_rc) resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    lassign $::route(clock_wire_rc) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
}

# Hold at the pads. Repair puts no buffer between a pad and its port, so delay cells go on the
# core side of the pad, one at a time, while the port still misses hold: ahead of an output pad,
# and behind an input pad ahead of all its loads. Clock inputs are left alone.
proc delay_pads {margin estimate} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::repair(pad_delay_cell)]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach bterm [$block getBTerms] {
        set direction [$bterm getIoType]
        set name [string map {\\ {}} [$bterm getName]]
        if {$direction ni {INPUT OUTPUT} || $name in $clock_ports || [$bterm getNet] eq "NULL"} {
            continue
        }
        set port [get_ports $name]
        foreach iterm [[$bterm getNet] getITerms] {
            set pad [$iterm getInst]
            set core_pin [$pad findITerm [expr {$direction eq "OUTPUT" ? "c2p" : "p2c"}]]
            if {$core_pin eq "NULL" || [$core_pin getNet] eq "NULL"} {
                continue
            }
            set slack [get_property $port slack_min]
            for {set count 0} {$count < $::repair(max_pad_delay_cells) && $slack ne "INF" && $slack < $margin} {incr count} {
                set net [$core_pin getNet]
                set index 0
                while {[$block findInst [set cell_name "pad_delay_[$pad getName]_$index"]] ne "NULL"} {
                    incr index
                }
                set cell [odb::dbInst_create $block $master $cell_name]
                set delayed [odb::dbNet_create $block "${cell_name}_out"]
                if {$direction eq "OUTPUT"} {
                    foreach pin [$net getITerms] {
                        if {[$pin isOutputSignal]} {
                            set location [[$pin getInst] getLocation]
                        }
                    }
                    $core_pin disconnect
                    [$cell findITerm A] connect $net
                    [$cell findITerm X] connect $delayed
                    $core_pin connect $delayed
                } else {
                    set box [$core_pin getBBox]
                    set location [list [$box xMin] [$box yMin]]
                    foreach pin [$net getITerms] {
                        if {[$pin isInputSignal]} {
                            $pin disconnect
                            $pin connect $delayed
                        }
                    }
                    [$cell findITerm A] connect $net
                    [$cell findITerm X] connect $delayed
                }
                $cell setLocation {*}$location
                $cell setPlacementStatus PLACED
                uplevel #0 $estimate
                set before $slack
                set slack [get_property $port slack_min]

                # a port held by case analysis reads the same slack however long its path
                if {abs($slack - $before) < 0.001} {
                    foreach pin [$delayed getITerms] {
                        if {[$pin getInst] ne $cell} {
                            $pin disconnect
                            $pin connect $net
                        }
                    }
                    odb::dbInst_destroy $cell
                    odb::dbNet_destroy $delayed
                    uplevel #0 $estimate
                    break
                }
            }
            if {$count} {
                puts [format "%s: %d delay cells on the core side of the pad, hold slack %s ns" $name $count $slack]
            }
        }
    }
}

proc dbu_to_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The empty corner in database units: {left bottom right top}. Its edges are moved outward to the
# site and row grid, so it is never smaller than the stated share of the core box.
proc empty_corner {} {
    lassign $::floorplan(core) left bottom right top
    lassign $::floorplan(empty_corner_fraction) width_share height_share
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::kit(site)]
        if {$site ne "NULL"} {
            break
        }
    }
    set site_width [dbu_to_um [$site getWidth]]
    set row_height [dbu_to_um [$site getHeight]]
    set x [expr {$left + floor(($right - $left) * (1.0 - $width_share) / $site_width + 1e-6) * $site_width}]
    set y [expr {$bottom + floor(($top - $bottom) * (1.0 - $height_share) / $row_height + 1e-6) * $row_height}]
    return [list [um_to_dbu $x] [um_to_dbu $y] [um_to_dbu $right] [um_to_dbu $top]]
}

# the routing layers up to the top signal layer, Metal1 included
proc signal_layers {} {
    set tech [ord::get_db_tech]
    set layers {}
    for {set level 1} {$level <= [[$tech findLayer [lindex $::route(signal_layers) 1]] getRoutingLevel]} {incr level} {
        lappend layers [[$tech findRoutingLayer $level] getName]
    }
    return $layers
}

proc find_macro {path master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [$inst getName] eq $path} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $path ($master): [llength $found] instances found"
    }
    return [lindex $found 0]
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    add_global_connection -net VDD -pin_pattern {^vdd$}
    add_global_connection -net VSS -pin_pattern {^vss$}
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    global_connect
}

proc is_buffer {master} {
    return [string match sg13g2_buf_* [$master getName]]
}

# standard cells by kind, with and without buffers
proc report_cell_count {file {extra {}}} {
    set cells 0
    set buffers 0
    set area 0.0
    set buffer_area 0.0
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} {
            continue
        }
        set size [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
        incr cells
        set area [expr {$area + $size}]
        if {[is_buffer $master]} {
            incr buffers
            set buffer_area [expr {$buffer_area + $size}]
        }
        if {[$master isSequential]} {
            incr flops
        }
    }
    write_report $file [join [list [format "cells %d" $cells] [format "buffers %d" $buffers] \
        [format "cells_without_buffers %d" [expr {$cells - $buffers}]] [format "sequential_cells %d" $flops] \
        [format "cell_area_um2 %.0f" $area] [format "cell_area_without_buffers_um2 %.0f" [expr {$area - $buffer_area}]] \
        {*}$extra] "\n"]
}

proc write_report {file text} {
    set out [open $file w]
    puts $out $text
    close $out
    puts $text
}
