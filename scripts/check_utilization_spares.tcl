set failures 0
proc verdict {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

# The utilization and decap targets hold for the final database only. Elsewhere their figures are
# printed and not judged.
if {![info exists ::env(ODB)]} {
    puts "FAIL no database: set ODB"
    exit 1
}
set database $::env(ODB)
set final [expr {[info exists ::env(FINAL)] && $::env(FINAL) eq "1"}]
foreach file [list flow/settings.tcl flow/common.tcl scripts/check_floorplan.tcl $database] {
    if {![file readable $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}
source flow/settings.tcl
source flow/common.tcl
if {[catch {read_db $database} message]} {
    puts "FAIL $database cannot be read: $message"
    exit 1
}
set block [ord::get_db_block]
set db [ord::get_db]
proc area_um2 {master} {
    return [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}
proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# the specification's targets
set max_utilization_pct 52.0
set min_spare_pct 1.5
set max_spare_distance 150.0

# the L: core box less the empty corner
set core [$block getCoreArea]
lassign [empty_corner] corner_x corner_y core_right core_top
set box_area [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
set corner_area [expr {[dbu_to_um [expr {$core_right - $corner_x}]] * [dbu_to_um [expr {$core_top - $corner_y}]]}]
set l_area [expr {$box_area - $corner_area}]
verdict [expr {$core_right == [$core xMax] && $core_top == [$core yMax] && $corner_area > 0}] \
    [format "empty corner (%.2f, %.2f) to (%.2f, %.2f) in the northeast of the core box" [dbu_to_um $corner_x] \
    [dbu_to_um $corner_y] [dbu_to_um $core_right] [dbu_to_um $core_top]]

# cells by kind: fill and decap are the kit's spacer cells, told apart by name
set decap_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] && [string match *decap* [$master getName]]} {
            lappend decap_masters [$master getName]
        }
    }
}
set cell_area 0.0
set macro_area 0.0
set spare_insts {}
set placed_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
        if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            dict lappend spare_insts $group $inst
        } else {
            lappend placed_cells $inst
        }
    }
}

# utilization over the L
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set text [format "utilization over the L %.2f%% (cells %.0f + macros %.0f of %.0f um2, fill and decap aside)" \
    $utilization $cell_area $macro_area $l_area]
if {$final} {
    verdict [expr {$utilization <= $max_utilization_pct}] "$text, at most $max_utilization_pct%"
} else {
    puts "NOTE $text; the $max_utilization_pct% target is judged on the final database (FINAL=1)"
}

# Spares. A spare counts while it drives nothing and each input but its clock is on a tie cell's
# net; a spare that an ECO has taken into use is left out of the area, and a group counts for the
# distance and its tie cells for the area only while it has an unused spare.
proc is_tie {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr inputs [expr {[$mterm getIoType] eq "INPUT"}]
            incr outputs [expr {[$mterm getIoType] eq "OUTPUT"}]
        }
    }
    return [expr {$inputs == 0 && $outputs == 1}]
}
proc tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_tie [[$iterm getInst] getMaster]]} {
            return 1
        }
    }
    return 0
}
set spare_area 0.0
set spare_count 0
set used_spares {}
set loose_spares {}
set untied_groups {}
set group_centers {}
dict for {group insts} $spare_insts {
    set has_tie 0
    set tie_area 0.0
    set unused 0
    set left ""
    foreach inst $insts {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {$left eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
        } else {
            set left [expr {min($left, [$box xMin])}]
            set bottom [expr {min($bottom, [$box yMin])}]
            set right [expr {max($right, [$box xMax])}]
            set top [expr {max($top, [$box yMax])}]
        }
        if {[is_tie $master]} {
            set has_tie 1
            set tie_area [expr {$tie_area + [area_um2 $master]}]
            continue
        }
        set in_use 0
        set loose 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    set in_use 1
                }
            } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![tied [$iterm getNet]]} {
                set loose 1
            }
        }
        if {$in_use} {
            lappend used_spares [$inst getName]
            lappend placed_cells $inst
        } elseif {$loose} {
            lappend loose_spares [$inst getName]
        } else {
            incr spare_count
            incr unused
            set spare_area [expr {$spare_area + [area_um2 $master]}]
        }
    }
    if {!$has_tie} {
        lappend untied_groups $group
    }
    if {$unused} {
        set spare_area [expr {$spare_area + $tie_area}]
        dict set group_centers $group [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
    }
}
set groups [dict size $spare_insts]
verdict [expr {$groups > 0 && ![llength $untied_groups]}] \
    "$groups spare groups, each with a tie cell (without: [lrange $untied_groups 0 9])"
verdict [expr {![llength $loose_spares]}] \
    "every unused spare has its inputs tied, clock aside ([llength $loose_spares] not: [lrange $loose_spares 0 4])"
puts "NOTE [llength $used_spares] spares in use by an ECO [lrange $used_spares 0 9]; [dict size $group_centers] of $groups groups have an unused spare"
set spare_pct [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
verdict [expr {$spare_pct >= $min_spare_pct}] [format "spare area %.0f um2 in %d cells and their ties, %.2f%% of the cell area %.0f um2 (at least %s%%)" \
    $spare_area $spare_count $spare_pct $cell_area $min_spare_pct]

# distance from each cell's center to the nearest group's center
set limit [um_to_dbu $max_spare_distance]
set farthest 0.0
set farthest_cell ""
set distant 0
set centers [dict values $group_centers]
foreach inst $placed_cells {
    lassign [center [$inst getBBox]] x y
    set nearest ""
    foreach point $centers {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq ""} {
        continue
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
    incr distant [expr {$nearest > $limit}]
}
verdict [expr {[llength $centers] && $distant == 0}] [format "%d cells, %d farther than %s um from a spare group with an unused spare; farthest %.1f um (%s)" \
    [llength $placed_cells] $distant $max_spare_distance [dbu_to_um $farthest] $farthest_cell]

# Decap. A gap is a stretch of a row that no cell other than fill or decap covers; one at least as
# wide as the narrowest decap cell must hold a decap cell.
set decap_width ""
foreach name $decap_masters {
    set width [[$db findMaster $name] getWidth]
    if {$decap_width eq "" || $width < $decap_width} {
        set decap_width $width
    }
}
if {$decap_width eq ""} {
    verdict 0 "the kit's decap cells are in the database's libraries"
} else {
    set rows_at {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_height [$box dy]
        dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set occupied {}
    set decaps {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$master getName] in $decap_masters} {
            dict lappend decaps [$box yMin] [list [$box xMin] [$box xMax]]
        } elseif {![$master isFiller]} {
            dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict for {y segments} $rows_at {
                if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
                    dict lappend occupied $y [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set gaps 0
    set bare_gaps 0
    set bare_examples {}
    set decap_count 0
    dict for {y segments} $rows_at {
        set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
        set row_decaps [expr {[dict exists $decaps $y] ? [dict get $decaps $y] : {}}]
        incr decap_count [llength $row_decaps]
        foreach segment $segments {
            lassign $segment row_left row_right
            set free_from $row_left
            foreach span [concat $taken [list [list $row_right $row_right]]] {
                lassign $span span_left span_right
                if {$span_right <= $row_left || $span_left > $row_right} {
                    continue
                }
                set gap_right [expr {min($span_left, $row_right)}]
                if {$gap_right - $free_from >= $decap_width} {
                    incr gaps
                    set filled 0
                    foreach placed $row_decaps {
                        if {[lindex $placed 0] >= $free_from && [lindex $placed 1] <= $gap_right} {
                            set filled 1
                            break
                        }
                    }
                    if {!$filled} {
                        incr bare_gaps
                        if {[llength $bare_examples] < 3} {
                            lappend bare_examples [format "(%.2f-%.2f, %.2f)" [dbu_to_um $free_from] [dbu_to_um $gap_right] [dbu_to_um $y]]
                        }
                    }
                }
                set free_from [expr {max($free_from, $span_right)}]
            }
        }
    }
    set text [format "%d row gaps of at least %.2f um (the narrowest of %s), %d without decap %s; %d decap cells" \
        $gaps [dbu_to_um $decap_width] $decap_masters $bare_gaps $bare_examples $decap_count]
    if {$final} {
        verdict [expr {$bare_gaps == 0}] $text
    } else {
        puts "NOTE $text; judged on the final database (FINAL=1)"
    }
}

# The floorplan check covers the empty corner (no row, cell or signal wire in it) and runs whole.
set floorplan_failed [catch {exec openroad -no_init -exit scripts/check_floorplan.tcl 2>@1} floorplan_output]
foreach line [split $floorplan_output "\n"] {
    if {[regexp {^(PASS|FAIL|check_floorplan)} $line]} {
        puts "  $line"
    }
}
verdict [expr {!$floorplan_failed}] "floorplan check, with the empty corner, on $database"

puts "check_utilization_spares: $failures failures"
if {$failures} {
    exit 1
}
