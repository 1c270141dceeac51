source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/3_floorplan.odb
connect_supplies

# core grid over the core box
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $pdn(ring_width) -spacings $pdn(ring_spacing) \
    -core_offsets $pdn(ring_core_offset) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(strap_width) -pitch $pdn(strap_pitch) -offset $pdn(strap_offset) \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(strap_width) -pitch $pdn(strap_pitch) -offset $pdn(strap_offset) \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supply stripes on Metal4, reached from the straps that cross them
define_pdn_grid -name sram_upright -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -orient {R0 MX MY R180} -grid_over_boundary
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal2}
define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen

# Ring and straps cut back to the L. pdngen rings the core box, so the ring is taken off the empty
# corner's outer sides and laid along its two inner sides instead, and the straps that crossed the
# corner now end on those inner sides, or at the corner's edge where they run beside the new ring.
lassign [empty_corner] corner_x corner_y core_right core_top
set ring_width [um_to_dbu $pdn(ring_width)]
set strap_width [um_to_dbu $pdn(strap_width)]
set ring_band [um_to_dbu [expr {$pdn(ring_core_offset) + 2 * $pdn(ring_width) + 2 * $pdn(ring_spacing)}]]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]

proc find_via {swire width height} {
    foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via6_7_* [[$box getBlockVia] getName]]
            && [$box getDX] == $width && [$box getDY] == $height} {
            return [$box getBlockVia]
        }
    }
    error "no TopMetal1 to TopMetal2 via of $width x $height on [[$swire getNet] getName]"
}

proc resize {box x1 y1 x2 y2} {
    set swire [$box getSWire]
    set layer [$box getTechLayer]
    set shape [$box getWireShapeType]
    odb::dbSBox_destroy $box
    return [odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape]
}

foreach name {VDD VSS} {
    set swire [lindex [[[ord::get_db_block] findNet $name] getSWires] 0]
    set corner_via [find_via $swire $ring_width $ring_width]
    set upright_via [find_via $swire $strap_width $ring_width]
    set flat_via [find_via $swire $ring_width $strap_width]

    # this net's ring distance from the core edge
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] eq "RING" && [$box yMin] > $core_top} {
            set near [expr {[$box yMin] - $core_top}]
            set far [expr {[$box yMax] - $core_top}]
        }
    }
    set middle [expr {($near + $far) / 2}]

    # vias, landings and pad connections inside the corner and beyond it
    foreach box [$swire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside [expr {[$box xMin] >= $corner_x && [$box yMin] >= $corner_y}]
        if {($x > $corner_x && $y > $corner_y && [$box isVia]) || ($inside && [$box getWireShapeType] ne "RING")} {
            odb::dbSBox_destroy $box
        }
    }

    # ring off the corner's outer sides, straps cut at the corner
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
            continue
        }
        set shape [$box getWireShapeType]
        set layer [[$box getTechLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$shape eq "RING" && $layer eq "TopMetal2" && $y1 > $core_top} {
            resize $box $x1 $y1 [expr {$corner_x + $far}] $y2
        } elseif {$shape eq "RING" && $layer eq "TopMetal1" && $x1 > $core_right} {
            resize $box $x1 $y1 $x2 [expr {$corner_y + $far}]
        } elseif {$shape eq "STRIPE" && $layer eq "TopMetal1" && $x2 > $corner_x && $y1 < $corner_y && $y2 > $corner_y} {
            if {$x1 > $corner_x + $ring_band} {
                resize $box $x1 $y1 $x2 [expr {$corner_y + $far}]
                odb::dbSBox_create $swire $upright_via [expr {($x1 + $x2) / 2}] [expr {$corner_y + $middle}] STRIPE
            } else {
                resize $box $x1 $y1 $x2 $corner_y
            }
        } elseif {$shape eq "STRIPE" && $layer eq "TopMetal2" && $x1 < $corner_x && $x2 > $corner_x && $y2 > $corner_y} {
            if {$y1 > $corner_y + $ring_band} {
                resize $box $x1 $y1 [expr {$corner_x + $far}] $y2
                odb::dbSBox_create $swire $flat_via [expr {$corner_x + $middle}] [expr {($y1 + $y2) / 2}] STRIPE
            } else {
                resize $box $x1 $y1 $corner_x $y2
            }
        }
    }

    # ring along the corner's inner sides
    odb::dbSBox_create $swire $top_metal1 [expr {$corner_x + $near}] [expr {$corner_y + $near}] \
        [expr {$corner_x + $far}] [expr {$core_top + $far}] RING
    odb::dbSBox_create $swire $top_metal2 [expr {$corner_x + $near}] [expr {$corner_y + $near}] \
        [expr {$core_right + $far}] [expr {$corner_y + $far}] RING
    foreach {x y} [list $corner_x $core_top $corner_x $corner_y $core_right $corner_y] {
        odb::dbSBox_create $swire $corner_via [expr {$x + $middle}] [expr {$y + $middle}] RING
    }
}

# North and south pads
# pdngen joins the ring to the pads' supply rails on the east and west sides only, so the north and
# south pads are joined here: VDD by a TopMetal2 stub onto the pad's TopMetal1 vdd rail, VSS by a
# TopMetal1 stub that crosses the VDD ring onto the vss rail, which lies nearer the core. A VSS stub
# moves sideways within its pad to keep clear of every TopMetal1 strap and ring, since its via on
# the VSS ring would otherwise overlap a strap's via off the cut grid.
# A VDD pad has its own TopMetal2 and TopVia2 cuts over its vdd rail, so its stub ends on that
# TopMetal2 with no via of its own.
proc pin_boxes {inst name layer} {
    set transform [$inst getTransform]
    set boxes {}
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} {
                continue
            }
            set low [odb::new_Point [$box xMin] [$box yMin]]
            set high [odb::new_Point [$box xMax] [$box yMax]]
            $transform apply $low
            $transform apply $high
            lappend boxes [list [expr {min([$low getX], [$high getX])}] [expr {min([$low getY], [$high getY])}] \
                [expr {max([$low getX], [$high getX])}] [expr {max([$low getY], [$high getY])}]]
        }
    }
    return $boxes
}

# the box whose middle lies nearest the line y = edge
proc nearest_box {boxes edge} {
    set best {}
    foreach box $boxes {
        set distance [expr {abs(([lindex $box 1] + [lindex $box 3]) / 2 - $edge)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $box
            set best_distance $distance
        }
    }
    return $best
}

proc stub_via {name width height} {
    set block [ord::get_db_block]
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    foreach model [$block getVias] {
        if {[$model hasParams] && [[[$model getViaParams] getCutLayer] getName] eq "TopVia2"} {
            set params [$model getViaParams]
            break
        }
    }
    set cut [$params getXCutSize]
    set space [$params getXCutSpacing]
    set margin [um_to_dbu 0.71]
    set columns [expr {($width - 2 * $margin + $space) / ($cut + $space)}]
    set rows [expr {($height - 2 * $margin + $space) / ($cut + $space)}]
    set x_enclosure [expr {($width - $columns * $cut - ($columns - 1) * $space) / 2}]
    set y_enclosure [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $params setXTopEnclosure $x_enclosure
    $params setXBottomEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    $params setYBottomEnclosure $y_enclosure
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    return $via
}

set stub_width [um_to_dbu 10]
set clearance [um_to_dbu 2]
set vdd_wire [lindex [[[ord::get_db_block] findNet VDD] getSWires] 0]
set vss_wire [lindex [[[ord::get_db_block] findNet VSS] getSWires] 0]
set uprights {}
foreach box [concat [$vdd_wire getWires] [$vss_wire getWires]] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend uprights [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach box [$vss_wire getWires] {
    if {![$box isVia] && [$box getWireShapeType] eq "RING" && [$box yMin] > $core_top} {
        set vss_near [expr {[$box yMin] - $core_top}]
        set vss_far [expr {[$box yMax] - $core_top}]
    }
}
set vdd_near [expr {$vss_far + [um_to_dbu $pdn(ring_spacing)]}]
set core_bottom [[[ord::get_db_block] getCoreArea] yMin]
set core_left [[[ord::get_db_block] getCoreArea] xMin]
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || $middle < $core_left || $middle > $core_right} {
        continue
    }
    if {[$box yMin] >= $core_top && $middle < $corner_x} {
        set side 1
        set edge $core_top
    } elseif {[$box yMax] <= $core_bottom} {
        set side -1
        set edge $core_bottom
    } else {
        continue
    }
    set vdd_rail [nearest_box [pin_boxes $inst vdd TopMetal1] $edge]
    set vss_rail [nearest_box [pin_boxes $inst vss TopMetal1] $edge]
    lassign $vdd_rail x1 y1 x2 y2

    # VDD: from the far edge of the VDD ring out to the vdd rail
    set ring_inner [expr {$edge + $side * $vdd_near}]
    set rail_middle [expr {($y1 + $y2) / 2}]
    set pad_landing [nearest_box [pin_boxes $inst vdd TopMetal2] $edge]
    odb::dbSBox_create $vdd_wire $top_metal2 [expr {$middle - $stub_width / 2}] [expr {min($ring_inner, $rail_middle)}] \
        [expr {$middle + $stub_width / 2}] [expr {max($ring_inner, $rail_middle)}] STRIPE
    if {$pad_landing eq "" || [lindex $pad_landing 1] > $rail_middle || [lindex $pad_landing 3] < $rail_middle} {
        odb::dbSBox_create $vdd_wire [stub_via stub_vdd $stub_width [expr {$y2 - $y1}]] $middle $rail_middle STRIPE
    }

    # VSS: from the VSS ring across the VDD ring out to the vss rail, clear of the straps
    lassign $vss_rail x1 y1 x2 y2
    set ring_middle [expr {$edge + $side * ($vss_near + $vss_far) / 2}]
    set ring_edge [expr {$edge + $side * $vss_near}]
    set far_end [expr {$side > 0 ? $y2 : $y1}]
    set placed 0
    for {set step 0} {$step <= 30 && !$placed} {incr step} {
        set x [expr {$middle + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $clearance}]
        set left [expr {$x - $stub_width / 2}]
        set right [expr {$x + $stub_width / 2}]
        if {$left < [$box xMin] || $right > [$box xMax]} {
            continue
        }
        set free 1
        foreach strap $uprights {
            lassign $strap sx1 sy1 sx2 sy2
            if {$left < $sx2 + $clearance && $sx1 - $clearance < $right
                && min($ring_edge, $far_end) < $sy2 && $sy1 < max($ring_edge, $far_end)} {
                set free 0
            }
        }
        if {$free} {
            odb::dbSBox_create $vss_wire $top_metal1 $left [expr {min($ring_middle, $far_end)}] $right \
                [expr {max($ring_middle, $far_end)}] STRIPE
            odb::dbSBox_create $vss_wire [stub_via stub_vss $stub_width $stub_width] $x $ring_middle STRIPE
            set placed 1
        }
    }
    if {!$placed} {
        error "no room for a VSS stub clear of the straps in [$inst getName]"
    }
    incr joined
}
puts "north and south pads joined to the ring: $joined"

# Empty corner closed to signal wires. The Metal1 rail on the corner's south edge and its via
# landings belong to the row below, so the obstructions start just above them, and they are made
# after pdngen, which would cut that rail short of an obstruction.
set keepout_bottom $corner_y
foreach name {VDD VSS} {
    foreach box [[lindex [[[ord::get_db_block] findNet $name] getSWires] 0] getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in [signal_layers] && [$box xMax] > $corner_x
            && [$box yMin] < $corner_y && [$box yMax] > $corner_y} {
            set keepout_bottom [expr {max($keepout_bottom, [$box yMax])}]
        }
    }
}
foreach layer [signal_layers] {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] $corner_x $keepout_bottom $core_right $core_top
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/4_pdn.odb
