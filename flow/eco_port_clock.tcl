# The ECO's port clock round (ROUND=port_clock), run after the setup round that follows the diode
# round and ahead of the hold rounds: this file adds the round's edits, runs flow/eco.tcl on them, and then judges
# the port registers' clock arrivals on the round's own extraction.
source flow/settings.tcl

# Port budgets count from the mean clock arrival at the registers on port paths, and each of those
# registers must stand within port_clock(limit) of that mean. The control-port registers stand
# in the body, deep on the body tap's tree, while the sample-port registers hang on the arms'
# branches; routing moved the first group 0.5 ns later than the mean (run r10 after detailed
# routing, against 0.2 ns in the tree's estimate). A register later than the mean by more than
# port_clock(window) takes its clock from the net on its own clock path whose arrival puts it
# nearest the mean.
proc port_registers_by_path {} {
    set registers {}
    foreach port [get_ports $::port_clock(ports)] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -flat -endpoints_only]
        } else {
            set pins [get_fanin -to $port -flat -startpoints_only]
        }
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set registers $inst 1
            }
        }
    }
    if {![dict size $registers]} {
        error "eco: no register on the ports $::port_clock(ports)"
    }
    return [dict keys $registers]
}

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "eco: register [$inst getName] has no connected clock pin"
}

proc iterm_arrival {iterm} {
    set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "eco: no arrival at [get_full_name $pin]: $arrival"
    }
    return $arrival
}

proc port_arrivals {} {
    set arrivals {}
    foreach inst [port_registers_by_path] {
        dict set arrivals $inst [iterm_arrival [clock_iterm $inst]]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    return [list $mean $arrivals]
}

proc port_skew_lines {mean arrivals} {
    set lines {}
    set worst 0.0
    foreach {inst arrival} [lsort -stride 2 -index 1 -real -decreasing $arrivals] {
        set worst [expr {max($worst, abs($arrival - $mean))}]
        lappend lines [format "  %-50s %.3f ns (%+.3f)" [$inst getName] $arrival [expr {$arrival - $mean}]]
    }
    return [list $worst $lines]
}

proc balance_port_clocks {} {
    report_worst_slack -max > /dev/null
    lassign [port_arrivals] mean arrivals
    lassign [port_skew_lines $mean $arrivals] worst lines
    set ::port_skew_before $worst
    set report [list [format "before: %d port registers, mean %.3f ns, largest distance from the mean %.3f ns" \
        [dict size $arrivals] $mean $worst] {*}$lines]
    dict for {inst arrival} $arrivals {
        if {$arrival - $mean <= $::port_clock(window)} {
            continue
        }
        set clock_pin [clock_iterm $inst]
        set own_net [$clock_pin getNet]

        # the nets of the clock path, each with the arrival that it would give this register
        set offset [expr {$arrival - [driver_arrival $own_net]}]
        set best ""
        set net $own_net
        for {set level 0} {$level < 12} {incr level} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                break
            }
            set buffer [$driver getInst]
            if {![is_buffer [$buffer getMaster]]} {
                break
            }
            set net [[$buffer findITerm A] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] - 1 >= $::port_clock(max_fanout)} {
                continue
            }
            set estimate [expr {[driver_arrival $net] + $offset}]
            if {$best eq "" || abs($estimate - $mean) < abs($best_estimate - $mean)} {
                set best $net
                set best_estimate $estimate
            }
        }
        if {$best eq "" || abs($best_estimate - $mean) >= abs($arrival - $mean)} {
            lappend report "left: [$inst getName] (no net on its clock path nearer the mean)"
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $best
        lappend report [format "moved: %s from %s to %s, estimated %.3f ns" [$inst getName] [$own_net getName] \
            [$best getName] $best_estimate]
    }
    write_report $::reports/eco_port_clock_moves.txt [join $report "\n"]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_arrival {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        error "eco: clock net [$net getName] has no driver"
    }
    return [iterm_arrival $driver]
}

# A register moved earlier launches earlier, so hold follows at this corner; the hold rounds after
# this one repair the fast corner.
set edits(port_clock) {
    balance_port_clocks
    estimate_parasitics -placement
    read_spef $::env(SPEF)
    repair_timing -hold -hold_margin $eco(hold_margin)
}

source flow/eco.tcl

# the result on the round's own extraction, or the input's where the round was not kept
set aim [expr {$port_clock(limit) - $port_clock(margin)}]
if {[regexp {kept: the input} [exec cat $reports/eco_port_clock_func_1_round.txt]]} {
    set worst $port_skew_before
    set lines [list "the round was not kept; the input's figure stands"]
} else {
    report_worst_slack -max > /dev/null
    lassign [port_arrivals] mean arrivals
    lassign [port_skew_lines $mean $arrivals] worst lines
    set lines [linsert $lines 0 [format "after: %d port registers, mean %.3f ns" [dict size $arrivals] $mean]]
}
write_report $reports/eco_port_clock_after.txt [join [list [format \
    "largest distance from the mean %.3f ns (limit %.3f, aim %.3f)" $worst $port_clock(limit) $aim] {*}$lines] "\n"]
if {$worst > $port_clock(limit)} {
    file delete $::env(OUTPUT)
    error "eco: port registers [format %.3f $worst] ns from their mean, over $port_clock(limit)"
}
