# The ECO's diode round (ROUND=diodes), run after the setup rounds and ahead of the setup round on
# its result: this file adds the round's edits and then runs flow/eco.tcl, which reads the database, places
# and routes the edits and judges the result as for every other round.
source flow/settings.tcl

# A diode round: an sg13g2_antennanp beside each SRAM address and control input (macro_diode(pins)).
# The SRAMs' LEF gives every input a gate area of 0.20 um2, and the router's antenna check takes the
# driver's drain as protection once any layer joins it. A check of run r7's GDS with the kit's
# antenna deck, made stricter so that only a diode protects, found five gates inside the two sine
# SRAMs over the cumulative ratio of 200 (209 to 253), each beside the SRAM's address and control
# pins, where the gate inside the SRAM is smaller than the LEF says and the SRAM's own Metal2 wiring already
# takes a large part of the ratio (the LEF's ANTENNAMAXAREACAR: 15 to 70 on these pins, 4 to 10 on
# data and bit-mask pins). A diode protects the gate only from the layer at which it joins the
# net. Each pin takes a diode of its own, even where the net carries one already, since a diode
# elsewhere on the net joins the pin's wire above the pin's Metal2 at best (run r9: A_WEN of two
# SRAMs was left so).
proc macro_diodes {} {
    set master [[ord::get_db] findMaster $::antenna(diode)]
    if {$master eq "NULL"} {
        error "eco: no master $::antenna(diode)"
    }
    set step [um_to_dbu $::macro_diode(step)]
    set lines {}
    set count 0
    set spans {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || ![regexp $::macro_diode(pins) $pin]} {
                continue
            }
            # out of the macro across its nearest edge, past the rows' halo
            lassign [pin_center $iterm] x y
            set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
            set edge [lindex [lsort -integer -indices $distances] 0]
            switch $edge {
                0 { set x [expr {[$box xMin] - $step - [$master getWidth]}] }
                1 { set x [expr {[$box xMax] + $step}] }
                2 { set y [expr {[$box yMin] - $step - [$master getHeight]}] }
                3 { set y [expr {[$box yMax] + $step}] }
            }
            set along [expr {$edge < 2 ? $y : $x}]
            set key [list $inst $edge]
            if {[dict exists $spans $key]} {
                lassign [dict get $spans $key] low high
                dict set spans $key [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
            } else {
                dict set spans $key [list $along $along]
            }
            set diode [odb::dbInst_create $::block $master macro_diode_[incr count]]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            lappend lines [format "macro_diode_%d on %s for %s/%s at (%.1f, %.1f)" $count [$net getName] \
                [$inst getName] $pin [dbu_to_um $x] [dbu_to_um $y]]
        }
    }
    if {$count == 0} {
        error "eco: no SRAM pin matched macro_diode(pins)"
    }

    # Metal2 keep-out in the halo in front of each pin group, so that every route leaves these
    # pins upward within macro_diode(keepout)'s first distance
    set metal2 [[ord::get_db_tech] findLayer Metal2]
    lassign [lmap value $::macro_diode(keepout) {um_to_dbu $value}] near far
    set margin [um_to_dbu 2.0]
    set wall_width [um_to_dbu 0.3]
    set wall_clearance [um_to_dbu 0.6]
    dict for {key span} $spans {
        lassign $key inst edge
        lassign $span low high
        set box [$inst getBBox]
        set low [expr {$low - $margin}]
        set high [expr {$high + $margin}]
        switch $edge {
            0 { set rect [list [expr {[$box xMin] - $far}] $low [expr {[$box xMin] - $near}] $high] }
            1 { set rect [list [expr {[$box xMax] + $near}] $low [expr {[$box xMax] + $far}] $high] }
            2 { set rect [list $low [expr {[$box yMin] - $far}] $high [expr {[$box yMin] - $near}]] }
            3 { set rect [list $low [expr {[$box yMax] + $near}] $high [expr {[$box yMax] + $far}]] }
        }
        odb::dbObstruction_create $::block $metal2 {*}$rect
        lappend lines [format "metal2 keep-out beside %s: (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
            {*}[lmap value $rect {dbu_to_um $value}]]

        # The strip between the edge and the keep-out, where the pins are reached, is closed at both
        # ends of the group, beside no other pin, so that no Metal2 runs along the edge out of it.
        set pins {}
        foreach iterm [$inst getITerms] {
            lassign [pin_center $iterm] x y
            lappend pins [expr {$edge < 2 ? $y : $x}]
        }
        foreach {end direction} [list $low -1 $high 1] {
            set wall $end
            while {[llength [lmap pin $pins {expr {abs($pin - $wall) < $wall_clearance ? $pin : [continue]}}]]} {
                set wall [expr {$wall + $direction * $wall_clearance}]
            }
            set a [expr {$wall - $wall_width / 2}]
            set b [expr {$wall + $wall_width / 2}]
            switch $edge {
                0 { set rect [list [expr {[$box xMin] - $near}] $a [$box xMin] $b] }
                1 { set rect [list [$box xMax] $a [expr {[$box xMax] + $near}] $b] }
                2 { set rect [list $a [expr {[$box yMin] - $near}] $b [$box yMin]] }
                3 { set rect [list $a [$box yMax] $b [expr {[$box yMax] + $near}]] }
            }
            odb::dbObstruction_create $::block $metal2 {*}$rect
            lappend lines [format "metal2 wall beside %s: (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
                {*}[lmap value $rect {dbu_to_um $value}]]
        }
    }
    write_report $::reports/eco_${::tag}_${::index}_diodes.txt [join $lines "\n"]
}
set edits(diodes) {
    macro_diodes
}

source flow/eco.tcl
