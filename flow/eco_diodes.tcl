# The ECO's diode round (ROUND=diodes), run between the hold rounds and the last electrical round:
# this file adds the round's edits and then runs flow/eco.tcl, which reads the database, places
# and routes the edits and judges the result as for every other round.
source flow/settings.tcl

# A diode round: an sg13g2_antennanp beside each SRAM address and control input (macro_diode(pins)).
# The SRAMs' LEF gives every input a gate area of 0.20 um2, and the router's antenna check takes the
# driver's drain as protection once any layer joins it. A check of run r7's GDS with the kit's
# antenna deck, made stricter so that only a diode protects, found five gates inside the two sine
# SRAMs over the cumulative ratio of 200 (209 to 253), each beside the SRAM's address and control
# pins, where the gate inside the SRAM is smaller than the LEF says and the SRAM's own Metal2 wiring already
# takes a large part of the ratio (the LEF's ANTENNAMAXAREACAR: 15 to 70 on these pins, 4 to 10 on
# data and bit-mask pins). A diode on the net's pin side protects the gate at every layer.
proc macro_diodes {} {
    set master [[ord::get_db] findMaster $::antenna(diode)]
    if {$master eq "NULL"} {
        error "eco: no master $::antenna(diode)"
    }
    set step [um_to_dbu $::macro_diode(step)]
    set lines {}
    set count 0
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
            set protected 0
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] getName] eq $::antenna(diode)} {
                    set protected 1
                }
            }
            if {$protected} {
                lappend lines "left: [$inst getName]/$pin on [$net getName] (a diode on the net already)"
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
    write_report $::reports/eco_${::tag}_${::index}_diodes.txt [join $lines "\n"]
}
set edits(diodes) {
    macro_diodes
}

source flow/eco.tcl
