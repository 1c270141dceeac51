# The ECO's measured diode round (ROUND=sram_diodes), ahead of the last setup round: this file adds
# the round's edits and then runs flow/eco.tcl, which reads the database, places and routes the
# edits and judges the result as for every other round.
source flow/settings.tcl

# The diode round (flow/eco_diodes.tcl) protects each SRAM address and control input, whatever its
# route. An SRAM data, bit-mask or clock input is protected only by its driver's drain, where that
# joins the net: run r14's final GDS had the chirp sine table's A_BIST_CLK at a cumulative ratio of
# 218.0 and its A_DIN[22] at 201.2, reached on Metal4, before the driver's drain joined them on
# Metal5. This round reads every SRAM input in the per-layer reading of its input database
# (RATIOS, written by make sram-pin-ratios) and puts an sg13g2_antennanp beside each one whose
# cumulative ratio is over sram_diode(ratio), just outside the SRAM's edge nearest the pin, as the
# diode round does. The net's route is made again with the diode, which joins it near the pin.
# Every other cell is locked while the round legalises, so that only the new diodes move and only
# their nets are routed again (run r15's first try let a new diode push two of the diode round's
# diodes aside, whose address nets were then routed again too), and each takes back its status
# once the round has ended.
proc beside_pin {iterm master} {
    set step [um_to_dbu $::macro_diode(step)]
    set box [[$iterm getInst] getBBox]
    lassign [pin_center $iterm] x y
    set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lindex [lsort -integer -indices $distances] 0] {
        0 { set x [expr {[$box xMin] - $step - [$master getWidth]}] }
        1 { set x [expr {[$box xMax] + $step}] }
        2 { set y [expr {[$box yMin] - $step - [$master getHeight]}] }
        3 { set y [expr {[$box yMax] + $step}] }
    }
    return [list $x $y]
}
proc measured_diodes {} {
    set master [[ord::get_db] findMaster $::antenna(diode)]
    if {$master eq "NULL"} {
        error "eco: no master $::antenna(diode)"
    }
    foreach inst [$::block getInsts] {
        dict set ::placement_status [$inst getName] [$inst getPlacementStatus]
        if {[$inst isPlaced] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set lines {}
    set rows 0
    set count 0
    set table [open $::env(RATIOS)]
    set text [read $table]
    close $table
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "instance" || ![llength $words] || [string match "*:*" $line]} {
            continue
        }
        if {[llength $words] != 11} {
            error "eco: unread line of $::env(RATIOS): $line"
        }
        incr rows
        lassign $words name pin
        set ratio [tcl::mathfunc::max {*}[lrange $words 7 10]]
        if {$ratio <= $::sram_diode(ratio)} {
            continue
        }
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: no SRAM input $name/$pin in the database"
        }
        set net [$iterm getNet]
        lassign [beside_pin $iterm $master] x y
        set diode [odb::dbInst_create $::block $master sram_diode_[incr count]]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend lines [format "sram_diode_%d on %s for %s/%s (ratio %.1f) at (%.1f, %.1f)" $count [$net getName] \
            $name $pin $ratio [dbu_to_um $x] [dbu_to_um $y]]
    }
    if {!$rows} {
        error "eco: no SRAM input in $::env(RATIOS)"
    }
    lappend lines [format "%d SRAM inputs read, %d over %s" $rows $count $::sram_diode(ratio)]
    write_report $::reports/eco_${::tag}_${::index}_diodes.txt [join $lines "\n"]
}

# The new diodes' routes pass beside the twiddle table's BIST clock net and add 0.01 ps to it at the
# fast corner, which took the worst hold of every mode, at that table's A_BIST_ADDR[6], from
# +0.051058 to +0.051049 ns in sign-off (run r15, the round without this step). Each input in
# sram_diode(hold_pins) takes a buffer ahead of it, beside the SRAM's edge, and the diode round's
# diode beside the pin moves onto the buffer's net with the pin, so that the pin keeps a diode of
# its own.
proc hold_buffers {} {
    set master [[ord::get_db] findMaster $::sram_diode(hold_buffer)]
    if {$master eq "NULL"} {
        error "eco: no master $::sram_diode(hold_buffer)"
    }
    set reach [um_to_dbu 20.0]
    set lines {}
    set count 0
    foreach name $::sram_diode(hold_pins) {
        set sta_pin [get_pins -quiet $name]
        if {[llength $sta_pin] != 1} {
            error "eco: no SRAM input $name"
        }
        set iterm [sta::sta_to_db_pin $sta_pin]
        set old [$iterm getNet]
        lassign [pin_center $iterm] px py
        set diodes {}
        foreach other [$old getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $::antenna(diode)} {
                lassign [pin_center $other] dx dy
                if {abs($dx - $px) + abs($dy - $py) <= $reach} {
                    lappend diodes $other
                }
            }
        }
        if {![llength $diodes]} {
            error "eco: no diode beside $name"
        }
        lassign [beside_pin $iterm $master] x y
        set buffer sram_hold_[incr count]
        insert_buffer -net [get_nets -of_objects $sta_pin] -load_pins $sta_pin -buffer_cell $::sram_diode(hold_buffer) \
            -buffer_name $buffer -net_name ${buffer}_net -location [list [dbu_to_um $x] [dbu_to_um $y]]
        set new [$iterm getNet]
        if {$new eq $old} {
            error "eco: $name is still on [$old getName] after insert_buffer"
        }
        # insert_buffer appends a number to the name that it is given
        set buffer ""
        foreach other [$new getITerms] {
            if {[$other isOutputSignal]} {
                set buffer [[$other getInst] getName]
            }
        }
        foreach diode $diodes {
            $diode disconnect
            $diode connect $new
        }
        lappend lines [format "%s ahead of %s at (%.1f, %.1f) on %s; %s moved onto %s" $buffer $name \
            [dbu_to_um $x] [dbu_to_um $y] [$old getName] [lmap d $diodes {[$d getInst] getName}] [$new getName]]
    }
    write_report $::reports/eco_${::tag}_${::index}_hold_buffers.txt [join $lines "\n"]
}

# The same routes change the coupling of nets nearby, and the host's nets that detour around the
# sine tables carry the worst setup path: with the two steps above it went from +0.331442 to
# +0.331419 ns in sign-off (run r15, the round without this step), 83 ps below the next endpoint.
# Repair then takes every endpoint under the input's worst setup slack plus sram_diode(setup_margin)
# at this corner, on the placement estimate as in the setup rounds; a cell that it resizes is freed
# to move.
proc keep_setup {} {
    set masters {}
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set_max_transition $::eco(max_slew) [current_design]
    estimate_parasitics -placement
    set margin [expr {[lindex $::before 0] + $::sram_diode(setup_margin)}]
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering
    read_spef $::env(SPEF)
    set lines [list [format "setup margin %.6f ns" $margin]]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
            dict set ::placement_status $name PLACED
            lappend lines "$name resized from [dict get $masters $name] to [[$inst getMaster] getName]"
        } elseif {![dict exists $masters $name]} {
            lappend lines "$name added ([[$inst getMaster] getName])"
        }
    }
    write_report $::reports/eco_${::tag}_${::index}_setup.txt [join $lines "\n"]
}
set edits(sram_diodes) {
    measured_diodes
    hold_buffers
    keep_setup
}

source flow/eco.tcl

if {$worse} {
    file delete $::env(OUTPUT)
    error "eco sram_diodes: the round made timing worse"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placement_status $name]} {
        $inst setPlacementStatus [dict get $placement_status $name]
    }
}
write_db $::env(OUTPUT)
