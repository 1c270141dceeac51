read_db $::env(ODB)
source flow/settings.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
proc box {shape} {
    return [format "%.4f %.4f %.4f %.4f" [expr {[$shape xMin] / $::units}] [expr {[$shape yMin] / $::units}] \
        [expr {[$shape xMax] / $::units}] [expr {[$shape yMax] / $::units}]]
}

# each SRAM address and control input: its net, pin box and the pin boxes of the net's diodes
set out [open $::env(PINS) w]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![regexp $macro_diode(pins) $pin]} {
            continue
        }
        set diodes {}
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $antenna(diode)} {
                lappend diodes [box [$other getBBox]]
            }
        }
        puts $out [list [$net getName] [$inst getName] [[$inst getMaster] getName] $pin [box [$iterm getBBox]] $diodes]
        incr count
    }
}
close $out
if {!$count} {
    error "sram_pin_routes: no SRAM pin matches macro_diode(pins)"
}
write_def $::env(DEF)
