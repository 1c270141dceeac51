source flow/settings.tcl
source flow/common.tcl

# Timing alone, whose results do not depend on the thread count. Four threads leave the machine's
# other cores to a run beside the views.
set_thread_count 4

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

# the latest (max) or earliest (min) path from one edge of a clock to one transition of an output:
# its startpoint and its arrival after that edge
proc launch_delay {defined_clock edge port transition {path_delay max}} {
    set path_end [find_timing_paths -unconstrained -path_delay $path_delay -${edge}_from $defined_clock -${transition}_to $port]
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

# Every timing group of a model as OpenSTA writes it, one statement a line, with its tables and
# the line index of each table's values. A line of another form, an attribute or table that a timing group should not hold, a two-dimensional
# table or other units stop the read.
proc read_model {file} {
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    set groups {}
    set arcs {}
    set templates {}
    set units {}
    set number 0
    foreach line $lines {
        incr number
        set where "$file:$number"
        set group [lindex $groups end 0]
        if {[regexp {^\s*$} $line]} {
            continue
        }
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> name argument]} {
            if {$group eq "timing" && $name ni {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
                error "$where: table $name not read"
            }
            switch $name {
                pin {
                    set pin $argument
                }
                timing {
                    set arc [dict create pin $pin related_pin {} timing_sense {} tables {}]
                }
                lu_table_template {
                    set template $argument
                }
            }
            if {$group eq "timing"} {
                set table [dict create template $argument index {} values {}]
            }
            lappend groups [list $name $argument]
            continue
        }
        if {[regexp {^\s*\}\s*$} $line]} {
            if {![llength $groups]} {
                error "$where: brace without a group"
            }
            set groups [lrange $groups 0 end-1]
            if {$group eq "timing"} {
                if {![dict exists $arc timing_type]} {
                    error "$where: timing group of $pin without a type"
                }
                lappend arcs $arc
            } elseif {[lindex $groups end 0] eq "timing"} {
                if {![llength [dict get $table values]]} {
                    error "$where: table $group without values"
                }
                dict set arc tables $group $table
            }
            continue
        }
        if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> attribute value]} {
            if {$group eq "timing"} {
                if {$attribute ni {related_pin timing_type timing_sense}} {
                    error "$where: timing attribute $attribute not read"
                }
                dict set arc $attribute $value
            } elseif {[llength [lindex $groups end-1]] && [lindex $groups end-1 0] eq "timing"} {
                error "$where: table attribute $attribute not read"
            } elseif {$group eq "lu_table_template" && $attribute eq "variable_1"} {
                dict set templates $template $value
            } elseif {$group eq "lu_table_template" && $attribute ne "variable_1"} {
                error "$where: template $template has $attribute"
            } elseif {$group eq "library" && $attribute eq "time_unit"} {
                dict set units time $value
            }
            continue
        }
        if {[regexp {^\s*(\w+)\s*\(\s*(.*?)\s*\)\s*;\s*$} $line -> attribute value]} {
            if {[lindex $groups end-1 0] eq "timing"} {
                if {$attribute ni {index_1 values}} {
                    error "$where: table attribute $attribute not read"
                }
                if {![regexp {^"([^"]*)"$} $value -> numbers]} {
                    error "$where: $attribute of more than one row"
                }
                set numbers [lmap item [split $numbers ,] {string trim $item}]
                foreach item $numbers {
                    if {![string is double -strict $item]} {
                        error "$where: $item is not a number"
                    }
                }
                dict set table [dict get {index_1 index values values} $attribute] $numbers
                if {$attribute eq "values"} {
                    dict set table line [expr {$number - 1}]
                }
            } elseif {$group eq "library" && $attribute eq "capacitive_load_unit"} {
                dict set units capacitance $value
            }
            continue
        }
        error "$where: line not read: [string trim $line]"
    }
    if {[llength $groups]} {
        error "$file: [llength $groups] groups not closed"
    }
    if {[dict get $units time] ne "1ns" || [dict get $units capacitance] ne "1,pF"} {
        error "$file: units $units, not ns and pF"
    }
    foreach arc $arcs {
        dict for {name table} [dict get $arc tables] {
            set template [dict get $table template]
            if {$template ne "scalar" && [dict get $templates $template] ne "total_output_net_capacitance"} {
                error "$file: [dict get $arc pin] $name is indexed by [dict get $templates $template]"
            }
            if {[llength [dict get $table index]] != ($template eq "scalar" ? 0 : [llength [dict get $table values]])} {
                error "$file: [dict get $arc pin] $name has [llength [dict get $table values]] values for [llength [dict get $table index]] loads"
            }
        }
    }
    return $arcs
}

# The largest setup or hold margin that an input's transition sets at registers captured on one
# edge of a clock, as write_timing_model defines it: the path from the port, the capturing clock's
# latency and the library check. The writer states recovery as setup and removal as hold.
proc check_margin {port transition defined_clock edge check} {
    set delay [dict get {setup max hold min} $check]
    set margin {}
    foreach path_end [find_timing_paths -path_delay $delay -${transition}_from $port -${edge}_to $defined_clock \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {!([$path_end is_check] || [$path_end is_path_delay])} {
            continue
        }
        set role [$path_end check_role]
        if {![dict exists {setup setup recovery setup hold hold removal hold} $role]} {
            error "[get_full_name $port]: a check of role $role not read"
        }
        if {[dict get {setup setup recovery setup hold hold removal hold} $role] ne $check} {
            continue
        }
        set points [get_property $path_end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set library [sta::time_sta_ui [$path_end margin]]
        set value [expr {$check eq "setup" ? $data - $latency + $library : $latency - $data + $library}]
        if {$margin eq "" || $value > $margin} {
            set margin $value
        }
    }
    return $margin
}

# The final netlist with the corner's parasitics, timed as the model is written: the functional
# constraints without the board's drivers and without the clocks generated on outputs
proc time_netlist {corner} {
    read_kit_lefs
    read_corner $corner
    read_verilog $::views/lanesboro.v
    suppress_message ORD 2011
    link_design lanesboro
    unsuppress_message ORD 2011
    set ::sdc(model) [lmap file $::sdc(func) {file join $::work $corner [file tail $file]}]
    read_mode_sdc model
    drop_output_clocks
    set_propagated_clock [all_clocks]
    read_spef $::views/lanesboro_$corner.spef
}

# the derate commands of the constraints that the model is written from
proc constraint_derates {} {
    set derates {}
    foreach file $::sdc(model) {
        set in [open $file]
        foreach line [split [read $in] "\n"] {
            if {[regexp {^\s*set_timing_derate\s} $line]} {
                lappend derates [string trim $line]
            }
        }
        close $in
    }
    return $derates
}

# the delays to one output at the load set on it, from each clock edge and from the inputs, along
# the latest (max) or earliest (min) paths, keyed as the model names them (pin, related pin,
# timing type, table)
proc output_arcs {port clocks inputs path_delay} {
    set name [get_full_name $port]
    set arcs {}
    dict for {source_port defined_clock} $clocks {
        foreach edge {rise fall} {
            foreach transition {rise fall} {
                set launch [launch_delay $defined_clock $edge $port $transition $path_delay]
                if {![llength $launch]} {
                    continue
                }
                lassign $launch startpoint delay
                set type [expr {$startpoint eq $source_port ? "combinational" : "[dict get {rise rising fall falling} $edge]_edge"}]
                dict set arcs [list $name $source_port $type cell_$transition] $delay
            }
        }
    }
    foreach transition {rise fall} {
        set path_end [find_timing_paths -unconstrained -path_delay $path_delay -from $inputs -${transition}_to $port]
        if {[llength $path_end]} {
            set points [get_property $path_end points]
            set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            dict set arcs [list $name [get_full_name [get_property $path_end startpoint]] combinational cell_$transition] $delay
        }
    }
    return $arcs
}

# The netlist's arcs at every port, keyed as the model names them, each a dict from the load on
# the output (pF) to the value, the load {} for a constraint or a clock latency. Delays are the
# latest paths, timed at each of the loads, and inputs are timed as the writer times them, from an
# arrival at 0 on the default arrival clock, so that exceptions on their board clock leave the
# arcs alone. The outputs' delays along the earliest paths go into the variable named by early.
proc netlist_arcs {loads {early {}}} {
    set clocks [port_clocks]
    set inputs {}
    set outputs {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[dict exists $clocks [get_full_name $port]]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set arcs {}

    # clock latencies, earliest and latest
    dict for {source_port defined_clock} $clocks {
        # the report's body runs in the scope of with_output_to_variable, which hides its errors
        with_output_to_variable latency [list report_clock_latency -clock $defined_clock -digits 5]
        set transition {}
        set read 0
        foreach line [split $latency "\n"] {
            if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
                if {$from ne $to} {
                    error "[get_name $defined_clock]: clock latency from $from to $to"
                }
                set transition $to
            } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> min max]} {
                dict set arcs [list $source_port {} min_clock_tree_path cell_$transition] {} $min
                dict set arcs [list $source_port {} max_clock_tree_path cell_$transition] {} $max
                incr read
            } elseif {![regexp {^(Clock \S+|\s+min\s+max|\s*\S+\s+\S+ source latency|\s*\S+\s+(\S+\s+)?network latency \S+|-+|\s*\S+ skew|\s*)$} $line]} {
                error "[get_name $defined_clock]: clock latency line not read: $line"
            }
        }
        if {$read != 2} {
            error "[get_name $defined_clock]: $read clock latencies read, not one a transition"
        }
    }

    unset_input_delay $inputs
    set_input_delay 0 $inputs
    sta::set_use_default_arrival_clock 1

    if {$early ne ""} {
        upvar $early early_arcs
    }
    foreach port $outputs {
        foreach load $loads {
            set_load -pin_load $load $port
            dict for {key delay} [output_arcs $port $clocks $inputs max] {
                dict set arcs $key $load $delay
            }
            if {$early ne ""} {
                dict for {key delay} [output_arcs $port $clocks $inputs min] {
                    dict set early_arcs $key $load $delay
                }
            }
        }
    }
    foreach port $inputs {
        set name [get_full_name $port]
        dict for {source_port defined_clock} $clocks {
            foreach edge {rise fall} {
                foreach transition {rise fall} {
                    foreach check {setup hold} {
                        set margin [check_margin $port $transition $defined_clock $edge $check]
                        if {$margin ne ""} {
                            dict set arcs [list $name $source_port ${check}_[dict get {rise rising fall falling} $edge] ${transition}_constraint] {} $margin
                        }
                    }
                }
            }
        }
    }
    return $arcs
}

# every load in the model's delay tables
proc model_loads {arcs} {
    set loads {}
    foreach arc $arcs {
        dict for {name table} [dict get $arc tables] {
            lappend loads {*}[dict get $table index]
        }
    }
    return [lsort -unique -real $loads]
}

# The model's tables against the netlist's arcs: one line a table that differs by more than the
# tolerance at some load, and one for each arc of the netlist that the model lacks. Transition
# tables are left out, since a derate does not scale a slew.
proc compare_arcs {arcs netlist tolerance label} {
    set result [dict create compared 0 failed 0 largest 0.0 largest_key {}]
    foreach arc $arcs {
        dict for {table_name table} [dict get $arc tables] {
            if {[string match *_transition $table_name]} {
                continue
            }
            set key [list [dict get $arc pin] [dict get $arc related_pin] [dict get $arc timing_type] $table_name]
            if {![dict exists $netlist $key]} {
                puts "FAIL $label: $key has no path in the netlist"
                dict incr result failed
                continue
            }
            set index [dict get $table index]
            set worst {}
            foreach load [expr {[llength $index] ? $index : [list {}]}] value [dict get $table values] {
                if {![dict exists $netlist $key $load]} {
                    puts "FAIL $label: $key has no netlist value at $load pF"
                    dict incr result failed
                    continue
                }
                set difference [expr {$value - [dict get $netlist $key $load]}]
                if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
                    set worst [list $difference $load $value [dict get $netlist $key $load]]
                }
            }
            dict unset netlist $key
            dict incr result compared
            if {$worst eq ""} {
                continue
            }
            lassign $worst difference load value expected
            if {abs($difference) > abs([dict get $result largest])} {
                dict set result largest $difference
                dict set result largest_key $key
            }
            if {abs($difference) > $tolerance} {
                puts [format "FAIL %s: %s is %.5f ns%s, the netlist %.5f ns" $label $key $value \
                    [expr {$load eq "" ? "" : " at $load pF"}] $expected]
                dict incr result failed
            }
        }
    }
    dict for {key values} $netlist {
        puts [format "FAIL %s: %s missing, the netlist %.5f ns" $label $key [lindex [dict values $values] 0]]
        dict incr result failed
    }
    return $result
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
        set out [open $work/$corner/written.lib w]
        puts -nonewline $out [join $lines "\n"]
        close $out
    }
    derate_model {
        # write_timing_model states no derate: it times without set_timing_derate, whatever the
        # constraints hold, and a global, instance or check derate leaves its arcs unchanged. So
        # every delay, constraint and clock latency of the written model is replaced by the
        # netlist's, timed with the constraints' derates at each load of its table. Transitions
        # stay as written, since a derate does not scale a slew.
        set corner $::env(CORNER)
        set written $work/$corner/written.lib
        set arcs [read_model $written]
        time_netlist $corner
        set derates [constraint_derates]
        set netlist [netlist_arcs [model_loads $arcs]]

        set in [open $written]
        set lines [split [read $in] "\n"]
        close $in
        set tables 0
        set largest 0.0
        set largest_key {}
        foreach arc $arcs {
            dict for {table_name table} [dict get $arc tables] {
                if {[string match *_transition $table_name]} {
                    continue
                }
                set key [list [dict get $arc pin] [dict get $arc related_pin] [dict get $arc timing_type] $table_name]
                if {![dict exists $netlist $key]} {
                    error "$written: $key has no path in the netlist"
                }
                set index [dict get $table index]
                set values {}
                foreach load [expr {[llength $index] ? $index : [list {}]}] value [dict get $table values] {
                    if {![dict exists $netlist $key $load]} {
                        error "$written: $key has no netlist value at $load pF"
                    }
                    set derated [dict get $netlist $key $load]
                    if {abs($derated - $value) > abs($largest)} {
                        set largest [expr {$derated - $value}]
                        set largest_key $key
                    }
                    lappend values [format %.5f $derated]
                }
                set line [dict get $table line]
                regexp {^(\s*)} [lindex $lines $line] -> indent
                set lines [lreplace $lines $line $line "${indent}values(\"[join $values ,]\");"]
                incr tables
            }
        }
        set out [open $views/lanesboro_$corner.lib w]
        puts -nonewline $out [join $lines "\n"]
        close $out
        puts "write_timing_model states no derate. lanesboro_$corner.lib takes $tables delay, constraint and clock latency tables from the netlist timed with the constraints' derates ([join $derates {; }])."
        puts [format "lanesboro_$corner.lib: the derates move the written arcs by up to %.5f ns (%s)" $largest $largest_key]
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

        # The model's arcs carry the derates already, so its instance takes none of its own.
        set_timing_derate -early -cell_delay 1.0 [get_cells u_chip]
        set_timing_derate -late -cell_delay 1.0 [get_cells u_chip]
        report_worst_slack -max
        report_worst_slack -min
        puts "lanesboro_$corner.lib: [llength $pins] pins, as lanesboro.lef"
    }
    compare_model {
        # Each arc of the model against the final netlist with the corner's parasitics and the
        # constraints' derates, at every load of its table. The model as write_timing_model wrote
        # it is compared with the netlist without the derates, which shows that the netlist's arcs
        # are timed as the writer times them.
        set corner $::env(CORNER)
        set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views/lanesboro_$corner.lib"}]
        set written $work/$corner/written.lib
        set tolerance $::env(TOLERANCE)
        set arcs [read_model $model]
        set written_arcs [read_model $written]
        time_netlist $corner
        set derates [constraint_derates]
        set loads [model_loads [concat $arcs $written_arcs]]
        set early {}
        set netlist [netlist_arcs $loads early]
        set derated [compare_arcs $arcs $netlist $tolerance "model arc"]

        # The model holds one table a delay, the latest, which the next level reads as the
        # earliest delay too. How much later it puts the earliest change than the netlist does
        # is the hold optimism that remains at the outputs.
        set optimism 0.0
        set optimism_key {}
        foreach arc $arcs {
            dict for {table_name table} [dict get $arc tables] {
                set key [list [dict get $arc pin] [dict get $arc related_pin] [dict get $arc timing_type] $table_name]
                if {![string match cell_* $table_name] || ![dict exists $early $key]} {
                    continue
                }
                foreach load [dict get $table index] value [dict get $table values] {
                    if {[dict exists $early $key $load] && $value - [dict get $early $key $load] > $optimism} {
                        set optimism [expr {$value - [dict get $early $key $load]}]
                        set optimism_key "$key at $load pF"
                    }
                }
            }
        }

        unset_timing_derate
        set underated [compare_arcs $written_arcs [netlist_arcs $loads] $tolerance "written model arc"]

        if {[dict get $derated failed] || [dict get $underated failed]} {
            error "[file tail $model]: [dict get $derated failed] arcs fail against the derated netlist, [file tail $written]: [dict get $underated failed] against the netlist without derates"
        }
        puts [format "%s: %d arcs within %s ns of the netlist with the derates (%s), at most %.5f ns apart (%s)" \
            [file tail $model] [dict get $derated compared] $tolerance [join $derates {; }] \
            [expr {abs([dict get $derated largest])}] [dict get $derated largest_key]]
        puts [format "%s from write_timing_model: %d arcs within %s ns of the netlist without derates, at most %.5f ns apart (%s)" \
            [file tail $written] [dict get $underated compared] $tolerance [expr {abs([dict get $underated largest])}] \
            [dict get $underated largest_key]]
        puts [format "%s: each delay table holds the latest path with the late derate, which the next level also reads as the earliest; the netlist's earliest change at an output comes up to %.5f ns sooner (%s)" \
            [file tail $model] $optimism $optimism_key]
    }
    default {
        error "unknown view $view"
    }
}
