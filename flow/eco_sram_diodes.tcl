# The ECO's measured diode round (ROUND=sram_diodes), the last round: this file adds the round's
# edits and then runs flow/eco.tcl, which reads the database, places and routes the edits and
# judges the result as for every other round.
source flow/settings.tcl

# The diode round (flow/eco_diodes.tcl) protects each SRAM address and control input, whatever its
# route. An SRAM data, bit-mask or clock input is protected only by its driver's drain, where that
# joins the net: run r14's final GDS had the chirp sine table's A_BIST_CLK at a cumulative ratio of
# 218.0 and its A_DIN[22] at 201.2, reached on Metal4, before the driver's drain joined them on
# Metal5. This round reads every SRAM input in the per-layer reading of its input database
# (RATIOS, written by make sram-pin-ratios) and puts an sg13g2_antennanp beside each one whose
# cumulative ratio is over sram_diode(ratio), just outside the SRAM's edge nearest the pin, as the
# diode round does. The net's route is made again with the diode, which joins it near the pin.
proc measured_diodes {} {
    set master [[ord::get_db] findMaster $::antenna(diode)]
    if {$master eq "NULL"} {
        error "eco: no master $::antenna(diode)"
    }
    set step [um_to_dbu $::macro_diode(step)]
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
        set box [$inst getBBox]
        lassign [pin_center $iterm] x y
        set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
            [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        switch [lindex [lsort -integer -indices $distances] 0] {
            0 { set x [expr {[$box xMin] - $step - [$master getWidth]}] }
            1 { set x [expr {[$box xMax] + $step}] }
            2 { set y [expr {[$box yMin] - $step - [$master getHeight]}] }
            3 { set y [expr {[$box yMax] + $step}] }
        }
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
set edits(sram_diodes) {
    measured_diodes
}

source flow/eco.tcl

if {$worse} {
    file delete $::env(OUTPUT)
    error "eco sram_diodes: the round made timing worse"
}
