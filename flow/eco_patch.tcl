source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# The metal ECO of band hold and revision 0x02 on release 1.1's final database. The changed
# registers' next-state functions come from the synthesis of the changed RTL, mapped by hand onto
# the spare groups' cells. Only connections change, so every cell keeps its master and place.
read_db $::env(BASE_ODB)
read_libraries
set block [ord::get_db_block]

# The final stage took off the SRAMs' Metal1 keep-outs; they stand again while the router runs.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set keepout [um_to_dbu $droute(macro_keepout)]
set keepouts {}
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
        set box [$cell getBBox]
        lappend keepouts [odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $keepout}] \
            [expr {[$box yMin] - $keepout}] [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }
}
set_routing_layers -signal [join $groute(signal_layers) -] -clock [join $groute(clock_layers) -]
foreach {layer adjustment} $groute(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "patch: no cell $name"
    }
    return $found
}

proc pin {inst_name pin_name} {
    set iterm [[inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "patch: no pin $inst_name/$pin_name"
    }
    return $iterm
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "patch: net [$net getName] has no cell driver"
}

proc loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {inst point} {
    lassign [center $inst] x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# a logical signal's nets: its first net and every net that a buffer repeats it on
proc buffer_tree {net} {
    while {[is_repeater [[driver $net] getInst]]} {
        set net [[[[driver $net] getInst] findITerm A] getNet]
    }
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [loads [lindex $tree $index]] {
            if {[is_repeater [$iterm getInst]]} {
                lappend tree [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $tree
}

# The net of a signal's buffer tree that a new load joins: below the kit's fanout limit, and with
# its driver nearest the load's point.
proc tap {net point} {
    set best {}
    foreach candidate [buffer_tree $net] {
        if {[llength [loads $candidate]] >= $::patch(max_fanout)} {
            continue
        }
        set gap [distance [[driver $candidate] getInst] $point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $candidate $gap]
        }
    }
    if {$best eq ""} {
        error "patch: every net of [$net getName]'s buffer tree is at the fanout limit"
    }
    return [lindex $best 0]
}

# nets of a register input's combinational fan-in, registers and ports excluded
proc cone {net} {
    set seen [dict create]
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {![$iterm isOutputSignal] || [[$cell getMaster] isSequential]} {
                continue
            }
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend stack [$input getNet]
                }
            }
        }
    }
    return $seen
}

proc reply_register {bit} {
    return [inst "u_core.u_host.reply_data\\\[$bit\\\]_reg"]
}

proc reply_cone {bit} {
    return [cone [[[reply_register $bit] findITerm D] getNet]]
}

# Spares: a group's logic cells have every signal input on the group's tie nets and no output
# in use; its flop has only its clock besides.
set spare_pool {}
foreach cell [$block getInsts] {
    set master [[$cell getMaster] getName]
    if {![string match spare_* [$cell getName]] || $master eq $spares(tie)} {
        continue
    }
    set unused 1
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq $spares(clock_pin)} {
            continue
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set unused 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
            set unused 0
        }
    }
    if {$unused} {
        lappend spare_pool $cell
    }
}
puts "unused spare cells before the patch: [llength $spare_pool]"

set used_spares {}
proc take_spare {master point purpose} {
    set best {}
    foreach cell $::spare_pool {
        if {[[$cell getMaster] getName] ne $master} {
            continue
        }
        if {$best eq "" || [distance $cell $point] < [distance $best $point]} {
            set best $cell
        }
    }
    if {$best eq ""} {
        error "patch: no unused $master left for $purpose"
    }
    set ::spare_pool [lsearch -all -inline -not -exact $::spare_pool $best]
    $best setDoNotTouch 0
    lappend ::used_spares [list $best $purpose]
    return $best
}

# nets whose pins change, for routing
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc attach {cell pin_name net} {
    set iterm [$cell findITerm $pin_name]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc output_net {cell pin_name name} {
    set net [odb::dbNet_create $::block $name]
    attach $cell $pin_name $net
    return $net
}

# moves every load of a net to another
proc move_loads {from to} {
    foreach iterm [loads $from] {
        $iterm disconnect
        $iterm connect $to
    }
    touch $from
    touch $to
}

# the register file's LQE_CONFIG write: the select of lqe_enable's next-state multiplexer is the
# input shared by its output gate and the gate that reads the register back
set enable_register [inst u_core.lqe_enable_reg]
set enable_q [[$enable_register findITerm Q] getNet]
set enable_gate [[driver [[$enable_register findITerm D] getNet]] getInst]
set gate_inputs [lmap iterm [$enable_gate getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}}]
set write_hold {}
foreach iterm [$enable_gate getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set feedback [[driver [$iterm getNet]] getInst]
    set reads_back 0
    foreach input [$feedback getITerms] {
        if {[$input isInputSignal] && [$input getNet] in [buffer_tree $enable_q]} {
            set reads_back 1
        }
    }
    if {!$reads_back} {
        continue
    }
    foreach input [$feedback getITerms] {
        if {[$input isInputSignal] && [$input getNet] ni [buffer_tree $enable_q] && [[$input getNet] getName] in $gate_inputs} {
            set write_hold [$input getNet]
        }
    }
}
if {$write_hold eq ""} {
    error "patch: the LQE_CONFIG write select was not found at [$enable_gate getName]"
}
puts "LQE_CONFIG write: [$write_hold getName] is high while the register holds"

# write data bit 25 is the bit above the one that lqe_enable takes
set write_data {}
foreach net [dict values [cone [[$enable_register findITerm D] getNet]]] {
    if {[regexp {^(.*table_data)\\\[24\\\]$} [$net getName] -> bus]} {
        set write_data [$block findNet "$bus\\\[25\\\]"]
    }
}
if {$write_data eq "" || $write_data eq "NULL"} {
    error "patch: write data bit 25 was not found beside lqe_enable's"
}

# core reset, as lqe_enable's
set core_reset [[$enable_register findITerm RESET_B] getNet]

# band hold register: a spare flop near the register file and the estimator
set hold_register [take_spare sg13g2_dfrbp_1 \
    [centroid [list $enable_register [inst u_core.preferred_band_reg] [reply_register 25]]] "band hold register"]
set hold [output_net $hold_register Q eco_lqe_band_hold]
set hold_mux [take_spare sg13g2_mux2_1 \
    [centroid [list $hold_register $hold_register [[driver $write_hold] getInst]]] "band hold write"]
set hold_next [output_net $hold_mux X eco_lqe_band_hold_next]
attach $hold_mux S [tap $write_hold [center $hold_mux]]
attach $hold_mux A0 [tap $write_data [center $hold_mux]]
attach $hold_mux A1 $hold
attach $hold_register D $hold_next
attach $hold_register RESET_B [tap $core_reset [center $hold_register]]

# Band change: the preferred band's next state is an XNOR of the register and the inverted band
# switch, which also clears the decision event's term. A held band turns the switch off.
set band_register [inst u_core.preferred_band_reg]
set band_gate [[driver [[$band_register findITerm D] getNet]] getInst]
set switch_n {}
foreach iterm [$band_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ni [buffer_tree [[$band_register findITerm Q] getNet]]} {
        set switch_n [$iterm getNet]
    }
}
if {$switch_n eq "" || ![string match sg13g2_xnor2_* [[$band_gate getMaster] getName]]} {
    error "patch: the band switch was not found at [$band_gate getName]"
}
set switch_loads [lmap iterm [loads $switch_n] {$iterm getInst}]
set change_gate [take_spare sg13g2_nor2_1 [centroid [concat [list [[driver $switch_n] getInst]] $switch_loads]] "band change"]
set change [output_net $change_gate Y eco_lqe_band_change]
set change_inverter [take_spare sg13g2_inv_1 [centroid $switch_loads] "band change, inverted"]
set change_n [output_net $change_inverter Y eco_lqe_band_change_n]
move_loads $switch_n $change_n
attach $change_gate A $switch_n
attach $change_gate B $hold
attach $change_inverter A $change

# Register reply. A reply bit's next state is ~((~q & ~load) | (b1 & b2)), where b1 & b2 is the
# inverted read data while loading and 0 otherwise. Clearing b1 while a term is true sets the bit.
proc reply_gate {bit} {
    set register [reply_register $bit]
    set gate [[driver [[$register findITerm D] getNet]] getInst]
    set q_inverter [[driver [[$gate findITerm A1] getNet]] getInst]
    if {![string match sg13g2_a22oi_* [[$gate getMaster] getName]] || \
        [[$q_inverter findITerm A] getNet] ne [[$register findITerm Q] getNet]} {
        error "patch: reply bit $bit is not loaded through an a22oi with its inverted output"
    }
    return $gate
}

# LQE_CONFIG's read select is the AND partner of lqe_enable in reply bit 24's multiplexer
set config_select {}
set bit24_cone [reply_cone 24]
dict for {name net} $bit24_cone {
    foreach iterm [loads $net] {
        set output [lindex [lmap o [[$iterm getInst] getITerms] {expr {[$o isOutputSignal] ? $o : [continue]}}] 0]
        if {$net ni [buffer_tree $enable_q] || ![dict exists $bit24_cone [[$output getNet] getName]]} {
            continue
        }
        set partner [string map {1 2 2 1} [[$iterm getMTerm] getName]]
        set partner_pin [[$iterm getInst] findITerm $partner]
        if {$partner_pin ne "NULL" && $partner ne [[$iterm getMTerm] getName]} {
            set config_select [$partner_pin getNet]
        }
    }
}
if {$config_select eq ""} {
    error "patch: LQE_CONFIG's read select was not found in reply bit 24"
}

# bit 25: b1 & ~(select & hold)
set gate25 [reply_gate 25]
set term_gate [take_spare sg13g2_nand2_1 [centroid [list $gate25 $hold_register]] "LQE_CONFIG bit 25 read"]
set term_n [output_net $term_gate Y eco_reply25_hold_n]
attach $term_gate A [tap $config_select [center $term_gate]]
attach $term_gate B $hold
set and_mux [take_spare sg13g2_mux2_1 [center $gate25] "LQE_CONFIG bit 25 read, gated"]
set b1_25 [[$gate25 findITerm B1] getNet]
attach $and_mux S $term_n
attach $and_mux A1 $b1_25
attach $gate25 B1 [output_net $and_mux X eco_reply25_b1]

# ID's select: the one net in the multiplexer of every bit that is 1 in 0x4C484301 and of no other
set ones {0 8 9 14 19 22 26 27 30}
set id_nets [dict keys [reply_cone 0]]
for {set bit 0} {$bit < 32} {incr bit} {
    set names [dict keys [reply_cone $bit]]
    set id_nets [lmap name $id_nets {expr {($name in $names) == ($bit in $ones) ? $name : [continue]}}]
}
if {[llength $id_nets] != 1} {
    error "patch: ID's read select is not one net: $id_nets"
}
set id_select [$block findNet [lindex $id_nets 0]]
puts "ID read select: [$id_select getName]"

# bit 0 loses the term: its gate's OR input on the select goes to a spare tie net
set bit0_cone [reply_cone 0]
set bit0_pins {}
foreach net [buffer_tree $id_select] {
    foreach iterm [loads $net] {
        set output [[lindex [lmap o [[$iterm getInst] getITerms] {expr {[$o isOutputSignal] ? $o : [continue]}}] 0] getNet]
        if {[dict exists $bit0_cone [$output getName]]} {
            lappend bit0_pins $iterm
        }
    }
}
set or_inputs {sg13g2_a21oi B1 sg13g2_a21o B1 sg13g2_a221oi C1 sg13g2_nor2 A sg13g2_nor2 B sg13g2_nor3 A \
    sg13g2_nor3 B sg13g2_nor3 C sg13g2_nor4 A sg13g2_nor4 B sg13g2_nor4 C sg13g2_nor4 D}
if {[llength $bit0_pins] != 1} {
    error "patch: ID's term reaches reply bit 0 through [llength $bit0_pins] pins"
}
set bit0_pin [lindex $bit0_pins 0]
set bit0_kind [list [regsub {_[0-9]+$} [[[$bit0_pin getInst] getMaster] getName] {}] [[$bit0_pin getMTerm] getName]]
if {[lsearch -exact [lmap {cell input} $or_inputs {list $cell $input}] $bit0_kind] < 0} {
    error "patch: ID's term enters reply bit 0 at $bit0_kind, not an OR input"
}
set low_point [center [$bit0_pin getInst]]
set best {}
foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]] && [llength [loads $net]] < $patch(max_fanout)} {
        set gap [distance [[driver $net] getInst] $low_point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $net $gap]
        }
    }
}
set old_net [$bit0_pin getNet]
$bit0_pin disconnect
$bit0_pin connect [lindex $best 0]
touch $old_net
touch [lindex $best 0]

# bit 1: b1 & ~select
set gate1 [reply_gate 1]
set b1_1 [[$gate1 findITerm B1] getNet]
set inverter1 [take_spare sg13g2_inv_1 [centroid [list $gate1 [[driver $b1_1] getInst]]] "ID bit 1 read, inverted"]
set term1_gate [take_spare sg13g2_nor2_1 [centroid [list $gate1 $inverter1]] "ID bit 1 read"]
attach $inverter1 A $b1_1
set b1_1_n [output_net $inverter1 Y eco_reply1_b1_n]
attach $term1_gate A $b1_1_n
attach $term1_gate B [tap $id_select [center $term1_gate]]
attach $gate1 B1 [output_net $term1_gate Y eco_reply1_b1]

# the spares keep their protection from repair
foreach entry $used_spares {
    [lindex $entry 0] setDoNotTouch 1
}

# report: cells used with their places and pins, and the nets to route
set lines {}
foreach entry $used_spares {
    lassign $entry cell purpose
    lassign [center $cell] x y
    set pins {}
    foreach iterm [$cell getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    lappend lines [format "%s %s %.2f %.2f %s: %s" [$cell getName] [[$cell getMaster] getName] [dbu_to_um $x] [dbu_to_um $y] \
        [string map {" " _} $purpose] [join $pins " "]]
}
lappend lines [format "%s/%s %s -> %s" [[$bit0_pin getInst] getName] [[$bit0_pin getMTerm] getName] [$old_net getName] [[lindex $best 0] getName]]
write_report $reports/patch_cells.txt [join $lines "\n"]
write_report $reports/patch_nets.txt [join [lsort [dict keys $touched]] "\n"]
write_report $reports/patch_spares.txt "unused_spare_cells_before [expr {[llength $spare_pool] + [llength $used_spares]}]\nused_spare_cells [llength $used_spares]\nunused_spare_cells_after [llength $spare_pool]"

# Every net whose pins changed loses its wires and is routed again. No cell moved, so fill and
# decap stay where they are.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/patch_congestion.rpt
set_routing_layers -signal [join $droute(layers) -] -clock [join $groute(clock_layers) -]
detailed_route -output_drc $reports/patch_route_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $reports/patch_antenna.rpt]
set markers 0
if {[file exists $reports/patch_route_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [exec cat $reports/patch_route_drc.rpt]]]
}
write_report $reports/patch_route_summary.txt "router_markers $markers\nantenna_nets $antenna_nets"
foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
}
if {$markers || $antenna_nets} {
    error "patch: routing left $markers markers and $antenna_nets antenna nets"
}

write_db $build/13_patch.odb
