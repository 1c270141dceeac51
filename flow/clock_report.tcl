# Clock arrival at register and macro clock pins, by group: each arm and its far end, the body,
# the gated BIST clock, the host clock, and the registers on port paths. The slow corner gives the
# late rising arrival, the fast corner the early one.

proc clock_region {inst} {
    lassign [empty_corner] corner_x corner_y
    lassign [$inst getLocation] x y
    if {$y >= $corner_y} {
        return north
    } elseif {$x >= $corner_x} {
        return east
    }
    return body
}

proc clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                lappend pins [list $inst [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]]
            }
        }
    }
    return $pins
}

proc arrival_figures {pins} {
    set late {}
    set early {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set figures {}
    foreach values [list $late $early] {
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        set mean [expr {$sum / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        lappend figures $low $mean $high [expr {max($high - $mean, $mean - $low)}]
    }
    return $figures
}

# the registers behind a net, through buffers and inverters
proc downstream_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                dict set sinks $inst 1
            } elseif {[string match {sg13g2_buf_*} [$master getName]] || [string match {sg13g2_inv_*} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [dict keys $sinks]
}

# Registers that data pads reach through logic, or that reach data pads. Clock, reset and static
# test pads are left out.
proc port_registers {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isPad]} {
            continue
        }
        set pad_pin [$inst findITerm pad]
        if {$pad_pin eq "NULL"} {
            continue
        }
        set pad_net [$pad_pin getNet]
        if {$pad_net eq "NULL" || [$pad_net getName] in {clk host_rx_clk rst_n scan_mode scan_enable bist_enable}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "pad"} {
                continue
            }
            set direction [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]
            foreach register [logic_registers [$iterm getNet] $direction] {
                dict set registers $register 1
            }
        }
    }
    return [dict keys $registers]
}

proc logic_registers {net direction} {
    set registers {}
    set seen [dict create $net 1]
    set nets [list $net]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {$direction eq "forward" && ![$iterm isInputSignal] || $direction eq "backward" && ![$iterm isOutputSignal]} {
                    continue
                }
                if {[$master isSequential]} {
                    dict set registers $inst 1
                    continue
                }
                if {[$master isPad] || [$master isBlock]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [dict exists $seen $other_net]} {
                        continue
                    }
                    if {$direction eq "forward" && [$other isOutputSignal] || $direction eq "backward" && [$other isInputSignal]} {
                        dict set seen $other_net 1
                        lappend next $other_net
                    }
                }
            }
        }
        set nets $next
    }
    return [dict keys $registers]
}

proc report_clock_tree {file distribution_point} {
    report_worst_slack -max > /dev/null
    set groups {}
    set by_region {}
    set gated {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]} {
            foreach sink [downstream_sinks [[$inst findITerm GCLK] getNet]] {
                dict set gated $sink 1
            }
        }
    }
    foreach entry [clock_pins] {
        lassign $entry inst pin
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        if {$clock eq "host_rx_clk"} {
            dict lappend groups "host clock" $pin
            continue
        }
        set region [clock_region $inst]
        dict lappend groups "$region" $pin
        lassign [$inst getLocation] x y
        lassign $distribution_point px py
        dict lappend by_region $region [list [expr {abs($x - $px) + abs($y - $py)}] $pin]
        if {[dict exists $gated $inst]} {
            dict lappend groups "gated clock" $pin
        }
    }

    # arm ends: the share of each arm's pins farthest from the distribution point
    foreach region {north east} {
        set sorted [lsort -real -decreasing -index 0 [dict get $by_region $region]]
        set count [expr {max(1, int(ceil($::clock(end_share) * [llength $sorted])))}]
        dict set groups "$region end" [lmap entry [lrange $sorted 0 $count-1] {lindex $entry 1}]
    }

    # registers on port paths, by clock
    set ports {}
    foreach inst [port_registers] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked]} {
                set clock_pin [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
                set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
                dict lappend groups "port registers $clock" $clock_pin
            }
        }
    }

    set lines [list [format "%-24s %6s  %-33s  %-33s" group pins "slow: min mean max spread (ns)" "fast: min mean max spread (ns)"]]
    foreach group [lsort [dict keys $groups]] {
        set pins [dict get $groups $group]
        lappend lines [format "%-24s %6d  %7.3f %7.3f %7.3f %7.3f    %7.3f %7.3f %7.3f %7.3f" $group [llength $pins] {*}[arrival_figures $pins]]
    }
    write_report $file [join $lines "\n"]
}
