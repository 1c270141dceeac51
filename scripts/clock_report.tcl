set failures 0
proc verdict {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

if {![info exists ::env(ODB)]} {
    puts "FAIL no database: set ODB"
    exit 1
}
set database $::env(ODB)
foreach file [list flow/settings.tcl flow/common.tcl $database] {
    if {![file readable $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}

# Each corner and mode is timed in a session of its own, because a session with several corners
# mixes their latencies on generated clocks. This session collects the arrivals and prints the table.
if {![info exists ::env(CLOCK_CORNER)]} {
    set arrivals {}
    foreach corner {slow fast} {
        foreach mode {func bist} {
            set ::env(CLOCK_CORNER) $corner
            set ::env(CLOCK_MODE) $mode
            set failed [catch {exec openroad -no_init -exit scripts/clock_report.tcl 2>@1} output]
            set found 0
            set reported 0
            foreach line [split $output "\n"] {
                if {[regexp {^(PASS|FAIL|NOTE) } $line]} {
                    puts "$line ($corner, $mode)"
                    incr failures [string match FAIL* $line]
                    incr reported [string match FAIL* $line]
                } elseif {[regexp {^ARRIVAL (\S+) (\S+) (\S+)$} $line -> group pin arrival]} {
                    dict set arrivals $corner $group $pin $arrival
                    incr found
                }
            }
            if {($failed && !$reported) || !$found} {
                set errors [lsearch -all -inline -regexp [split $output "\n"] {Error|ERROR}]
                verdict 0 "the session at the $corner corner in $mode mode failed or found no register [lrange $errors 0 2]"
            }
        }
    }

    # the table, in ns
    puts [format "\n%-28s %-6s %9s %9s %9s %9s %9s" group corner registers min max mean skew]
    set means {}
    foreach corner [dict keys $arrivals] {
        foreach group {north_arm_far_end east_arm_far_end port_registers_clk port_registers_host_rx_clk all_registers} {
            if {![dict exists $arrivals $corner $group]} {
                verdict 0 "no registers in $group at the $corner corner"
                continue
            }
            set values [dict values [dict get $arrivals $corner $group]]
            set minimum [tcl::mathfunc::min {*}$values]
            set maximum [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set means $corner $group [list $mean [expr {max($maximum - $mean, $mean - $minimum)}]]
            puts [format "%-28s %-6s %9d %9.3f %9.3f %9.3f %9.3f" [string map {_ " "} $group] $corner \
                [llength $values] $minimum $maximum $mean [expr {$maximum - $minimum}]]
        }
    }
    puts ""
    dict for {corner groups} $means {
        if {[dict exists $groups north_arm_far_end] && [dict exists $groups east_arm_far_end]} {
            puts [format "arm ends, %s: mean insertion of the north less the east %.3f ns" $corner \
                [expr {[lindex [dict get $groups north_arm_far_end] 0] - [lindex [dict get $groups east_arm_far_end] 0]}]]
        }
        foreach group {port_registers_clk port_registers_host_rx_clk} {
            if {[dict exists $groups $group]} {
                puts [format "%s, %s: at most %.3f ns from their mean" [string map {_ " "} $group] $corner \
                    [lindex [dict get $groups $group] 1]]
            }
        }
    }
    puts "clock_report: $failures failures"
    if {$failures} {
        exit 1
    }
    exit 0
}

source flow/settings.tcl
source flow/common.tcl
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set libraries [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C \
        RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C \
        RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C]]
if {[catch {read_db $database} message]} {
    puts "FAIL $database cannot be read: $message"
    exit 1
}
foreach name [dict get $libraries $corner] {
    set file [lindex [concat [glob -nocomplain $kit(platform)/lib/$name.lib] [glob -nocomplain $kit(sram)/lib/$name.lib]] 0]
    if {$file eq ""} {
        puts "FAIL no Liberty file $name"
        exit 1
    }
    read_liberty $file
}
read_mode_sdc $mode
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics: extracted from the wires of a routed database, else estimated from placement
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $kit(rc_script)
if {$routed} {
    extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
    puts "NOTE parasitics extracted from the routed wires, with one RC model for every corner"
} else {
    estimate_parasitics -placement
    puts "NOTE parasitics estimated from placement"
}

# Pin arrivals are read only after the timer has been brought up to date by a report.
with_output_to_variable worst {report_worst_slack -max}

proc single_stage {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr inputs [expr {[$mterm getIoType] eq "INPUT"}]
            incr outputs [expr {[$mterm getIoType] eq "OUTPUT"}]
        }
    }
    return [expr {![$master isSequential] && $inputs == 1 && $outputs == 1}]
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            return $term
        }
    }
    return ""
}

# buffers and inverters between the clock pad and a clock pin, clock gates passed through
proc tree_depth {iterm} {
    set depth 0
    set net [$iterm getNet]
    for {set stage 0} {$stage < 64 && $net ne "NULL"} {incr stage} {
        set source [driver $net]
        if {$source eq ""} {
            return $depth
        }
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_IOPad* [$master getName]]} {
            return $depth
        }
        set through [single_stage $master]
        incr depth $through
        set net NULL
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getIoType] eq "INPUT" && ($through || [$mterm getSigType] eq "CLOCK")} {
                set net [$term getNet]
            }
        }
    }
    return $depth
}

# Registers and their clock pins. The database escapes the brackets in a name, which the timer's
# names do not, so the pins are looked up by the unescaped instance name.
set registers {}
set clock_pins {}
set flat 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            lappend registers [list $inst $pin]
            dict set clock_pins [string map {\\ {}} [$inst getName]] $pin
            incr flat [expr {[tree_depth $iterm] == 0}]
        }
    }
}
verdict [expr {[llength $registers] > 0}] "[llength $registers] registers with a clock"
verdict [expr {[llength $registers] > 0 && $flat == 0}] \
    "a clock tree: $flat registers take their clock from the pad without a buffer"

set unclocked 0
proc report_arrival {group pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival]} {
        puts "ARRIVAL $group [string map {\\ {}} $pin] $arrival"
    } else {
        incr ::unclocked
    }
}

proc clock_of {pin} {
    return [get_property [lindex [get_property [get_pins $pin] clocks] 0] full_name]
}

# Arm ends, from the L: the outer quarter of the north arm (west of the corner, above it) and of
# the east arm (east of the corner, below it). The functional mode times them.
if {$mode eq "func"} {
    lassign [empty_corner] corner_x corner_y core_right core_top
    set north_edge [expr {$core_top - 0.25 * ($core_top - $corner_y)}]
    set east_edge [expr {$core_right - 0.25 * ($core_right - $corner_x)}]
    set ends {north_arm_far_end 0 east_arm_far_end 0}
    foreach register $registers {
        lassign $register inst pin
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        report_arrival all_registers $pin
        if {$x < $corner_x && $y >= $north_edge} {
            report_arrival north_arm_far_end $pin
            dict incr ends north_arm_far_end
        } elseif {$x >= $east_edge && $y < $corner_y} {
            report_arrival east_arm_far_end $pin
            dict incr ends east_arm_far_end
        }
    }
    dict for {group count} $ends {
        verdict [expr {$count > 0}] "$count registers in the [string map {_ " "} $group]"
    }
}

# Port registers: the startpoints of paths to the sample, control, host and BIST outputs and the
# endpoints of paths from their inputs, as this mode times them. A forwarded clock's register is
# found from its pad through buffers.
set ports {}
foreach port [get_ports [expr {$mode eq "func" ? {band_* host_*} : {bist_*}}]] {
    if {[get_full_name $port] ni {host_rx_clk host_tx_clk}} {
        lappend ports $port
    }
}
set found {}
foreach port $ports {
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    }
    set before [dict size $found]
    foreach path $paths {
        set pin [get_full_name [get_property $path [expr {$input ? "endpoint" : "startpoint"}]]]
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[dict exists $clock_pins $inst_name]} {
            dict set found [dict get $clock_pins $inst_name] 1
        }
    }
    if {!$input && [dict size $found] == $before} {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        for {set stage 0} {$stage < 16 && $net ne "NULL"} {incr stage} {
            set source [driver $net]
            if {$source eq ""} {
                set pad_input NULL
                foreach term [$net getITerms] {
                    if {[[$term getMTerm] getName] eq "pad" && [[$term getInst] findITerm c2p] ne "NULL"} {
                        set pad_input [[[$term getInst] findITerm c2p] getNet]
                    }
                }
                set net $pad_input
                continue
            }
            set inst [$source getInst]
            set name [string map {\\ {}} [$inst getName]]
            if {[dict exists $clock_pins $name]} {
                dict set found [dict get $clock_pins $name] 1
                break
            }
            if {![single_stage [$inst getMaster]]} {
                break
            }
            foreach term [$inst getITerms] {
                if {[[$term getMTerm] getIoType] eq "INPUT"} {
                    set net [$term getNet]
                }
            }
        }
    }
}
foreach pin [dict keys $found] {
    report_arrival port_registers_[clock_of $pin] $pin
}
verdict [expr {[dict size $found] > 0}] "[dict size $found] port registers"
puts "NOTE $unclocked clock pins without an arrival left out"

if {$failures} {
    exit 1
}
