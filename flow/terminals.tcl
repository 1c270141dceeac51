# place_bondpad puts each signal port on its bond pad's TopMetal2, above the signal layers. The bond
# pad and the I/O cell's pad pin are each drawn from Metal2 to TopMetal2 with their own via stacks,
# so the pad pin of the cell matching masters carries the port on the given layer, on the same node
# at the same pad. Supply ports stay on the bond pads.
proc place_pad_terminals {layer_name masters} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "no layer $layer_name"
    }
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set shapes {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {![string match $masters [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "pad"} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry pin_layer rect
                if {[$pin_layer getName] eq $layer_name} {
                    lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        if {[llength $shapes] != 1} {
            error "port [$bterm getName]: [llength $shapes] $layer_name shapes of pad pins on its net, one expected"
        }

        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}[lindex $shapes 0]
        $bpin setPlacementStatus FIRM
        incr moved
    }
    puts "ports placed on the pad pins' $layer_name: $moved"
}
