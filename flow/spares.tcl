source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/5_global_place.odb
read_libraries
set block [ord::get_db_block]
set db [ord::get_db]

# obstacles: macros and the empty corner
lassign [empty_corner] corner_x corner_y core_right core_top
lassign [lmap value $floorplan(core) {um_to_dbu $value}] core_left core_bottom
set obstacles [list [list $corner_x $corner_y $core_right $core_top]]
set halo [um_to_dbu $floorplan(row_halo)]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc blocked {x y} {
    lassign $::floorplan(core) left bottom right top
    if {$x < [um_to_dbu $left] || $x > [um_to_dbu $right] || $y < [um_to_dbu $bottom] || $y > [um_to_dbu $top]} {
        return 1
    }
    foreach box $::obstacles {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# A grid point on an obstacle moves to the nearest free point beside it, so that cells along
# the obstacle's edge keep a group near them.
proc free_point {x y} {
    if {![blocked $x $y]} {
        return [list $x $y]
    }
    set margin [um_to_dbu 10]
    set best {}
    set best_distance 0
    foreach box $::obstacles {
        lassign $box x1 y1 x2 y2
        if {!($x > $x1 && $x < $x2 && $y > $y1 && $y < $y2)} {
            continue
        }
        foreach candidate [list [list [expr {$x1 - $margin}] $y] [list [expr {$x2 + $margin}] $y] \
            [list $x [expr {$y1 - $margin}]] [list $x [expr {$y2 + $margin}]]] {
            lassign $candidate cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {![blocked $cx $cy] && ($best eq "" || $distance < $best_distance)} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    return $best
}

# group size from the area target
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    }
}
set group_masters [lmap name $spares(cells) {$db findMaster $name}]
set tie_master [$db findMaster $spares(tie)]
set group_area 0.0
foreach master $group_masters {
    set group_area [expr {$group_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}
set pitch [um_to_dbu $spares(pitch)]
set points {}
for {set x [expr {$core_left + $pitch / 2}]} {$x < $core_right} {incr x $pitch} {
    for {set y [expr {$core_bottom + $pitch / 2}]} {$y < $core_top} {incr y $pitch} {
        set point [free_point $x $y]
        if {$point ne ""} {
            lappend points $point
        }
    }
}

# Where a cell, or a free stretch of row that repair can fill later, is still farther than the
# cover distance from every grid point (beside a macro whose grid points moved to another of its
# sides), a group is added there. The cover distance stays inside the stated one, since groups
# are legalized off their points.
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        lappend cells [$inst getLocation]
    }
}
set sample [um_to_dbu $spares(row_sample)]
set next_y 0
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
    set box [$row getBBox]
    if {[$box yMin] < $next_y} {
        continue
    }
    set next_y [expr {[$box yMin] + $sample / 2}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $sample} {
        lappend cells [list $x [$box yMin]]
    }
}

# nearest group point of each cell, kept up to date as points are added
proc nearer {nearest cells point} {
    lassign $point px py
    set result {}
    foreach distance $nearest cell $cells {
        set to_point [expr {hypot($px - [lindex $cell 0], $py - [lindex $cell 1])}]
        lappend result [expr {$distance eq "" || $to_point < $distance ? $to_point : $distance}]
    }
    return $result
}
set nearest [lrepeat [llength $cells] {}]
foreach point $points {
    set nearest [nearer $nearest $cells $point]
}
while 1 {
    set index 0
    set worst 0.0
    set farthest {0.0 {}}
    foreach distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            set farthest [list $distance [lindex $cells $index]]
        }
        incr index
    }
    if {[dbu_to_um $worst] <= $spares(cover_distance)} {
        break
    }
    lappend points [lindex $farthest 1]
    set nearest [nearer $nearest $cells [lindex $farthest 1]]
}
set farthest [dbu_to_um [lindex $farthest 0]]
set copies [expr {int(ceil($spares(min_area_pct) / 100.0 * $cell_area / ([llength $points] * $group_area)))}]

# The spare flops take the core clock, as a register on the tree that an ECO can use; every
# other input is tied low.
set clock_net ""
foreach iterm [[[$block findBTerm $spares(clock_port)] getNet] getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
        if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
            set clock_net [$pin getNet]
        }
    }
}

# groups
set spare_area 0.0
set untouchable {}
set group 0
foreach point $points {
    lassign $point x y
    set inputs {}
    set offset 0
    set index 0
    for {set copy 0} {$copy < $copies} {incr copy} {
        foreach master $group_masters {
            set inst [odb::dbInst_create $block $master "spare_${group}_${index}"]
            incr index
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            incr offset [$master getWidth]
            set spare_area [expr {$spare_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getName] eq $spares(clock_pin)} {
                    $iterm connect $clock_net
                } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs $iterm
                }
            }
            if {![$master isSequential]} {
                lappend untouchable $inst
            }
        }
    }
    set tie_count 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spares(tie_fanout)} {
        set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_${tie_count}"]
        $tie setLocation [expr {$x + $offset}] $y
        $tie setPlacementStatus PLACED
        incr offset [$tie_master getWidth]
        set spare_area [expr {$spare_area + [dbu_to_um [$tie_master getWidth]] * [dbu_to_um [$tie_master getHeight]]}]
        set net [odb::dbNet_create $block "spare_${group}_low_${tie_count}"]
        foreach iterm [$tie getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $inputs $first [expr {$first + $spares(tie_fanout) - 1}]] {
            $iterm connect $net
        }
        lappend untouchable $tie
        incr tie_count
    }
    incr group
}
connect_supplies

# Spares keep their cells and ties through repair, except the flops: the clock tree builder stops
# on a flop that is dont_touch.
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

set share [expr {100.0 * $spare_area / $cell_area}]
write_report $build/reports/spares.txt [join [list [format "spare_groups %d" [llength $points]] \
    [format "copies_per_group %d" $copies] [format "spare_area_um2 %.0f" $spare_area] \
    [format "spare_area_pct %.2f" $share] [format "farthest_cell_um %.1f" $farthest]] "\n"]
if {$share < $spares(min_area_pct) || $farthest > $spares(max_distance)} {
    error "spare groups miss their targets"
}

write_db $build/6_spares.odb
