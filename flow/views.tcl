source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set views $build/views
set work $build/views_work
set view $::env(VIEW)

# Liberty by corner. The flow times slow and fast only; each typical view is the one at 1.2 V and
# 25 C that stands beside the slow view in the same folder.
proc corner_libraries {corner} {
    if {$corner ne "typ"} {
        return $::corners($corner)
    }
    set libraries {}
    foreach slow $::corners(slow) {
        regsub {_slow_.*$} [file tail $slow] {} prefix
        set found [glob -nocomplain -directory [file dirname $slow] ${prefix}_typ_1p2*_25C.lib]
        if {[llength $found] != 1} {
            error "typical view of $slow: [llength $found] found"
        }
        lappend libraries [lindex $found 0]
    }
    return $libraries
}

# names in one list and not in the other
proc unmatched {first second} {
    set names {}
    foreach name $first {
        if {$name ni $second} {
            lappend names $name
        }
    }
    return $names
}

proc read_kit_lefs {} {
    read_lef $::kit(tech_lef)
    foreach lef $::kit(lefs) {
        read_lef $lef
    }
}

proc read_corner {corner} {
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
}

# A clock generated on an output port would make that port the related pin of its own arcs. The
# model times a forwarded clock as an output of its source clock, and the next level generates it
# again on the model's pin.
proc drop_output_clocks {} {
    set outputs [lmap port [all_outputs] {get_full_name $port}]
    foreach defined_clock [all_clocks] {
        foreach source [get_property $defined_clock sources] {
            if {[get_full_name $source] in $outputs} {
                puts "[get_name $defined_clock] left out for the model"
                delete_generated_clock $defined_clock
                break
            }
        }
    }
}

# clocks defined on an input port, by port name
proc port_clocks {} {
    set clocks {}
    foreach defined_clock [all_clocks] {
        set sources [get_property $defined_clock sources]
        if {![$defined_clock is_generated] && [llength $sources] == 1} {
            dict set clocks [get_full_name [lindex $sources 0]] $defined_clock
        }
    }
    return $clocks
}

# the worst path from one edge of a clock to one transition of an output: its startpoint and its
# arrival after that edge
proc launch_delay {defined_clock edge port transition} {
    set path_end [find_timing_paths -unconstrained -path_delay max -${edge}_from $defined_clock -${transition}_to $port]
    if {![llength $path_end]} {
        return {}
    }
    set waveform [$defined_clock waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    return [list [get_full_name [get_property $path_end startpoint]] [expr {$arrival - $edge_time}]]
}

# timing groups of one pin in a model as OpenSTA writes it, one statement a line: first and last
# line, related pin and timing type of each
proc timing_groups {lines pin} {
    set groups {}
    set depth 0
    set pin_depth -1
    set index -1
    foreach line $lines {
        incr index
        if {$pin_depth < 0 && [string trim $line] eq "pin(\"$pin\") \{"} {
            set pin_depth $depth
        } elseif {$pin_depth >= 0 && $depth == $pin_depth + 1 && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set first $index
            set related {}
            set type {}
        } elseif {$pin_depth >= 0 && $depth == $pin_depth + 2} {
            regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related
            regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        }
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$pin_depth >= 0 && $depth == $pin_depth + 1 && [regexp {^\s*\}} $line] && [info exists first]} {
            lappend groups [list $first $index $related $type]
            unset first
        }
        if {$pin_depth >= 0 && $depth == $pin_depth} {
            break
        }
    }
    return $groups
}

switch $view {
    layout {
        # netlists with spares, decap and fill cells, and the abstract with pads and obstructions
        read_db $build/13_final.odb
        read_libraries
        write_verilog $views/lanesboro.v
        write_verilog -include_pwr_gnd $views/lanesboro_pg.v
        write_abstract_lef $views/lanesboro.lef
    }
    sdc {
        # the mode's constraints as the final netlist resolves them, clocks through the built tree
        set mode $::env(MODE)
        read_db $build/13_final.odb
        read_libraries
        read_mode_sdc $mode
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $views/lanesboro_$mode.sdc
    }
    model {
        set corner $::env(CORNER)
        read_db $build/13_final.odb
        read_corner $corner

        # write_timing_model counts the board's driving cell into every arc from an input, the
        # clock port's too, which hides hold at the next level. The model is written from a copy
        # of the functional constraints without set_driving_cell.
        file mkdir $work/$corner
        set sdc(model) {}
        foreach file $sdc(func) {
            set in [open $file]
            set lines [split [read $in] "\n"]
            close $in
            set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
            if {[llength $kept] != [llength $lines]} {
                puts "$file: set_driving_cell left out for the model"
            }
            set copy $work/$corner/[file tail $file]
            set out [open $copy w]
            puts -nonewline $out [join $kept "\n"]
            close $out
            lappend sdc(model) $copy
        }
        read_mode_sdc model

        drop_output_clocks
        set_propagated_clock [all_clocks]
        read_spef $views/lanesboro_$corner.spef
        report_worst_slack -max
        report_worst_slack -min
        write_timing_model -library_name lanesboro_$corner -cell_name lanesboro $work/$corner/clocked.lib

        # An output that a clock reaches through buffers and a pad alone carries that clock
        # forwarded. write_timing_model states such a path as rising_edge and falling_edge arcs,
        # each with both output transitions, and the transition opposite to its edge holds no
        # delay of the path (about -18 ns on host_tx_clk). With the source clock deleted, the
        # writer states the path as a combinational arc, which replaces those two.
        set forwarded {}
        dict for {source_port defined_clock} [port_clocks] {
            foreach port [all_outputs] {
                if {[sta::is_clock [sta::get_port_pin $port]] && [lindex [launch_delay $defined_clock rise $port rise] 0] eq $source_port} {
                    dict set forwarded [get_full_name $port] $source_port
                }
            }
        }
        foreach source_port [lsort -unique [dict values $forwarded]] {
            delete_clock [dict get [port_clocks] $source_port]
        }
        write_timing_model -library_name lanesboro_$corner -cell_name lanesboro $work/$corner/forwarded.lib

        set in [open $work/$corner/clocked.lib]
        set lines [split [read $in] "\n"]
        close $in
        set in [open $work/$corner/forwarded.lib]
        set forwarded_lines [split [read $in] "\n"]
        close $in
        dict for {port source_port} $forwarded {
            set replaced {}
            foreach group [lreverse [timing_groups $lines $port]] {
                lassign $group first last related type
                if {$related eq $source_port} {
                    lappend replaced $type
                    set lines [lreplace $lines $first $last]
                    set at $first
                }
            }
            set combinational {}
            foreach group [timing_groups $forwarded_lines $port] {
                lassign $group first last related type
                if {$related eq $source_port && $type eq "combinational"} {
                    set combinational [lrange $forwarded_lines $first $last]
                }
            }
            if {![llength $replaced] || ![llength $combinational]} {
                error "$port: forwarded from $source_port, but the models hold [join $replaced {, }] and [llength $combinational] combinational lines"
            }
            set lines [linsert $lines $at {*}$combinational]
            puts "$source_port to $port: write_timing_model states [join [lsort $replaced] { and }] arcs, replaced by the combinational arc written without the clock on $source_port"
        }
        set out [open $views/lanesboro_$corner.lib w]
        puts -nonewline $out [join $lines "\n"]
        close $out
    }
    check_layout {
        # The power-aware netlist is read on the cells' LEF alone, as LVS and chip assembly read
        # it, because OpenSTA drops every supply pin that a cell's Liberty does not list as a
        # port. Every cell then lacks Liberty, so that warning is suppressed here.
        read_kit_lefs
        read_verilog $views/lanesboro_pg.v
        suppress_message ORD 2011
        link_design lanesboro
        unsuppress_message ORD 2011
        set block [ord::get_db_block]

        # the abstract beside it
        read_lef $views/lanesboro.lef
        set master [[ord::get_db] findMaster lanesboro]
        if {$master eq "NULL"} {
            error "lanesboro.lef holds no macro lanesboro"
        }

        # pins against the netlist's ports, each inside the outline
        if {[$master getType] ne "BLOCK"} {
            error "lanesboro.lef: macro of class [$master getType]"
        }
        set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
        set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
        if {$pins ne $ports} {
            error "lanesboro.lef pins without a port: [unmatched $pins $ports], lanesboro_pg.v ports without a pin: [unmatched $ports $pins]"
        }
        set shapes 0
        foreach mterm [$master getMTerms] {
            set bterm [$block findBTerm [$mterm getName]]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] ne [$bterm getIoType]} {
                error "[$mterm getName] is [$mterm getIoType] in lanesboro.lef and [$bterm getIoType] in lanesboro_pg.v"
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
                        error "[$mterm getName] lies outside the outline of lanesboro.lef"
                    }
                    incr shapes
                }
            }
        }
        set obstructions [llength [$master getObstructions]]
        if {!$obstructions} {
            error "lanesboro.lef has no obstructions"
        }

        # every supply pin of every cell on a net
        set open_supplies 0
        set cells 0
        foreach inst [$block getInsts] {
            incr cells
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    incr open_supplies
                }
            }
        }
        if {$open_supplies} {
            error "lanesboro_pg.v leaves $open_supplies supply pins open"
        }
        puts [format "lanesboro.lef: %.1f x %.1f um, %d pins with %d shapes, %d obstructions" \
            [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]] [llength $pins] $shapes $obstructions]
        puts "lanesboro_pg.v: $cells cells, [llength $ports] ports, every supply pin connected"
    }
    check_timing {
        # the netlist with the corner's parasitics and the mode's constraints
        set corner $::env(CORNER)
        set mode $::env(MODE)
        read_kit_lefs
        read_corner $corner
        read_verilog $views/lanesboro.v

        # Bond pads, pad fillers and the pad ring's corners have no timing view, so the link's
        # warning of a cell without Liberty gives way to a check that allows those alone.
        suppress_message ORD 2011
        link_design lanesboro
        unsuppress_message ORD 2011
        set untimed {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ni {COVER PAD_SPACER} && ![llength [get_lib_cells -quiet [$master getName]]]} {
                dict set untimed [$master getName] 1
            }
        }
        if {[dict size $untimed]} {
            error "lanesboro.v: no Liberty for [dict keys $untimed]"
        }
        set sdc(view) [list $views/lanesboro_$mode.sdc]
        read_mode_sdc view
        read_spef $views/lanesboro_$corner.spef

        # Every driver with a load is annotated. A net that joins a port to its pad has no wire of
        # its own, and a spare cell's outputs drive nothing.
        with_output_to_variable annotation {
            report_parasitic_annotation -report_unannotated
        }
        set block [ord::get_db_block]
        set missing {}
        foreach name [split $annotation "\n"] {
            if {![regexp {^\s*(\S+)/(\S+)$} $name -> inst_name pin_name]} {
                continue
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                lappend missing $inst_name/$pin_name
                continue
            }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend missing $inst_name/$pin_name
                    break
                }
            }
        }
        if {[llength $missing]} {
            error "lanesboro_$corner.spef: [llength $missing] loaded drivers without parasitics, [lrange $missing 0 4]"
        }
        puts "lanesboro_$corner.spef: every loaded net annotated"
        report_worst_slack -max
        report_worst_slack -min
    }
    check_model {
        # The model and the abstract as the next level reads them, under one instance whose pins
        # each reach a port of the same name, with the constraints that the model was written from
        set corner $::env(CORNER)
        read_lef $kit(tech_lef)
        read_lef $views/lanesboro.lef
        read_liberty $views/lanesboro_$corner.lib
        set master [[ord::get_db] findMaster lanesboro]
        set model_pins {}
        foreach pin [get_lib_pins lanesboro_$corner/lanesboro/*] {
            if {[llength [get_lib_pins -quiet lanesboro_$corner/lanesboro/[get_name $pin]\[*\]]] == 0} {
                lappend model_pins [get_name $pin]
            }
        }
        set pins [lmap mterm [$master getMTerms] {$mterm getName}]
        if {[lsort $model_pins] ne [lsort $pins]} {
            error "lanesboro_$corner.lib pins not in lanesboro.lef: [unmatched $model_pins $pins], the other way: [unmatched $pins $model_pins]"
        }

        set ports {}
        set declarations {}
        set buses {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
            if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
                dict lappend buses $bus $index
                dict set directions $bus $direction
            } else {
                lappend declarations "    $direction $name;"
                lappend ports $name
            }
        }
        dict for {bus indices} $buses {
            lappend declarations "    [dict get $directions $bus] \[[tcl::mathfunc::max {*}$indices]:0\] $bus;"
            lappend ports $bus
        }
        set board $work/$corner/board.v
        set out [open $board w]
        puts $out "module board ([join $ports {, }]);"
        puts $out [join $declarations "\n"]
        puts $out "    lanesboro u_chip ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
        puts $out "endmodule"
        close $out
        read_verilog $board
        link_design board

        set sdc(model) [lmap file $sdc(func) {file join $work $corner [file tail $file]}]
        read_mode_sdc model
        set_propagated_clock [all_clocks]
        report_worst_slack -max
        report_worst_slack -min
        puts "lanesboro_$corner.lib: [llength $pins] pins, as lanesboro.lef"
    }
    default {
        error "unknown view $view"
    }
}
