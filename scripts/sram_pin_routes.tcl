read_db $::env(ODB)
source flow/settings.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
proc box {shape} {
    return [format "%.4f %.4f %.4f %.4f" [expr {[$shape xMin] / $::units}] [expr {[$shape yMin] / $::units}] \
        [expr {[$shape xMax] / $::units}] [expr {[$shape yMax] / $::units}]]
}

# the pin shapes of a cell's terminal on a layer, placed (cells stand in rows: R0, MX, MY or R180)
proc pin_boxes {iterm layer} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "sram_pin_routes: [$inst getName] stands in orientation $orient"
    }
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set tech_layer [$geometry getTechLayer]
            if {$tech_layer eq "NULL" || [$tech_layer getName] ne $layer} {
                continue
            }
            set x1 [$geometry xMin]
            set x2 [$geometry xMax]
            set y1 [$geometry yMin]
            set y2 [$geometry yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            lappend boxes [format "%.4f %.4f %.4f %.4f" [expr {([$origin xMin] + $x1) / $::units}] \
                [expr {([$origin yMin] + $y1) / $::units}] [expr {([$origin xMin] + $x2) / $::units}] \
                [expr {([$origin yMin] + $y2) / $::units}]]
        }
    }
    return $boxes
}

# Every signal input of each SRAM (address, control, data, bit mask, clock and A_DLY, on both
# ports), a line each: its net, instance, master, pin and pin box. Then every terminal of those
# nets, a line each, with its Metal1 shapes for a cell (gates, drains and diodes join the route
# there) or its box for an SRAM pin (Metal2).
set out [open $::env(PINS) w]
set count 0
set nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        puts $out [list pin [$net getName] [$inst getName] [[$inst getMaster] getName] $pin [box [$iterm getBBox]]]
        dict set nets [$net getName] $net
        incr count
    }
}
if {!$count} {
    error "sram_pin_routes: no SRAM input found"
}
dict for {name net} $nets {
    if {[llength [$net getBTerms]]} {
        error "sram_pin_routes: net $name of an SRAM input reaches a port"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set direction [$iterm getIoType]
        if {[$master isBlock]} {
            set boxes [list [box [$iterm getBBox]]]
        } else {
            set boxes [pin_boxes $iterm Metal1]
            if {![llength $boxes]} {
                error "sram_pin_routes: [$inst getName]/[[$iterm getMTerm] getName] on $name has no Metal1 shape"
            }
        }
        puts $out [list term $name [$inst getName] [$master getName] [[$iterm getMTerm] getName] $direction $boxes]
    }
}
close $out
write_def $::env(DEF)
