# The ECO's pad round (ROUND=pads), after the spare round: this file adds the round's edits, runs
# flow/eco.tcl, which reads the database, places and routes the edits and judges the result as for
# every other round, and then fails unless every input pad's core-side output is within its
# Liberty limits on the round's extraction.
source flow/settings.tcl

# An input pad drives its core net from its p2c pin, whose Liberty slew limit (1.2 ns at the slow
# corner) is lower than the bound that the electrical round applies, and the electrical round
# leaves pad nets alone because their board-facing pins are judged by their tables' range. Run
# r13's scan_mode net reached eight clock gate copies across the die, about 4 mm of wire (0.61 pF)
# with 84 diodes that global routing's antenna repair had put on it, and p2c read 2.02 ns at the
# slow corner. Each input pad whose p2c pin is over its slew or capacitance limit gets a buffer
# inside the core, beside the pad, which takes every load of the net: p2c then drives a short wire
# and one input.
proc pad_input_rows {} {
    set rows {}
    foreach kind {max_slew max_capacitance} {
        foreach row [check_rows $kind] {
            lassign $row pin limit value
            set sta_pin [get_pins -quiet $pin]
            if {[llength $sta_pin] != 1} {
                continue
            }
            set iterm [sta::sta_to_db_pin $sta_pin]
            if {![[[$iterm getInst] getMaster] isPad] || ![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            lappend rows [list $kind $pin $limit $value $iterm]
        }
    }
    return $rows
}
proc buffer_pad_inputs {} {
    set core [$::block getCoreArea]
    set inset [um_to_dbu $::pad_round(inset)]
    set lines {}
    set done {}
    set count 0
    foreach row [pad_input_rows] {
        lassign $row kind pin limit value iterm
        set net [$iterm getNet]
        if {[dict exists $done [$net getName]]} {
            continue
        }
        dict set done [$net getName] 1
        lassign [pin_center $iterm] px py
        set x [expr {min(max($px, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max($py, [$core yMin] + $inset), [$core yMax] - $inset)}]
        set buffer eco_pad_[incr count]
        insert_buffer -net [get_nets -of_objects [get_pins $pin]] -buffer_cell $::pad_round(buffer) \
            -buffer_name $buffer -net_name ${buffer}_net -location [list [dbu_to_um $x] [dbu_to_um $y]]
        lappend lines [format "%s on %s at (%.1f, %.1f): %s %s %.4f (limit %.4f)" $buffer [$net getName] \
            [dbu_to_um $x] [dbu_to_um $y] $kind $pin $value $limit]
    }
    if {![llength $lines]} {
        lappend lines "no input pad over its limits"
    }
    write_report $::reports/eco_pads.txt [join $lines "\n"]
}
set edits(pads) {
    buffer_pad_inputs
}

source flow/eco.tcl

# the round's own result, on its extraction
set left {}
foreach row [pad_input_rows] {
    lassign $row kind pin limit value
    lappend left "$kind $pin $value (limit $limit)"
}
if {$worse || [llength $left]} {
    file delete $::env(OUTPUT)
    error "eco pads: [expr {$worse ? {the round made timing worse} : {}}] [join $left {; }]"
}
