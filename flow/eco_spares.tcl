# The ECO's spare round (ROUND=spares), after the last electrical round: this file adds the
# round's edits and then runs flow/eco.tcl, which reads the database, places and routes the edits
# and judges the result as for every other round.
source flow/settings.tcl

# A spare round on the last electrical round's result. The spare stage samples one row segment at
# each height, so rows beside a macro at a height already sampled further west were never covered,
# and repair later put cells there (run r13: 36 cells up to 253 um from a group, above band B's
# capture memory). Each cell farther than the cover distance from every group gets a new group
# at its place, until none is left. The new flop takes the leaf clock net of the nearest
# register on the main tree.
proc spare_centers {} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            set box [$inst getBBox]
            dict lappend boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centers {}
    dict for {group list} $boxes {
        set left [tcl::mathfunc::min {*}[lmap box $list {lindex $box 0}]]
        set bottom [tcl::mathfunc::min {*}[lmap box $list {lindex $box 1}]]
        set right [tcl::mathfunc::max {*}[lmap box $list {lindex $box 2}]]
        set top [tcl::mathfunc::max {*}[lmap box $list {lindex $box 3}]]
        lappend centers [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
    }
    return [list [dict size $boxes] $centers]
}
proc add_spare_groups {} {
    lassign [spare_centers] groups centers
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && ![$master isFiller] && ![string match spare_* [$inst getName]]} {
            set box [$inst getBBox]
            lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set nearest {}
    foreach cell $cells {
        lassign $cell x y
        lappend nearest [tcl::mathfunc::min {*}[lmap point $centers {expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}}]]
    }
    set group_masters [lmap name $::spares(cells) {[ord::get_db] findMaster $name}]
    set tie_master [[ord::get_db] findMaster $::spares(tie)]
    set lines {}
    while 1 {
        set worst [tcl::mathfunc::max {*}$nearest]
        if {[dbu_to_um $worst] <= $::spares(cover_distance)} {
            break
        }
        if {[llength $lines] >= $::spare_round(max_groups)} {
            error "spare round: more than $::spare_round(max_groups) groups needed"
        }
        lassign [lindex $cells [lsearch -exact $nearest $worst]] x y

        # the nearest register's clock net
        set clock_net ""
        set best ""
        foreach inst [$::block getInsts] {
            if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
                continue
            }
            set location [$inst getLocation]
            set distance [expr {hypot([lindex $location 0] - $x, [lindex $location 1] - $y)}]
            if {$best ne "" && $distance >= $best} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] eq $::spares(clock_pin) && [$iterm getNet] ne "NULL"
                    && [string match clknet_leaf_* [[$iterm getNet] getName]]} {
                    set clock_net [$iterm getNet]
                    set best $distance
                }
            }
        }

        set group $groups
        incr groups
        set inputs {}
        set untouchable {}
        set offset 0
        set index 0
        foreach master $group_masters {
            set inst [odb::dbInst_create $::block $master "spare_${group}_${index}"]
            incr index
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            incr offset [$master getWidth]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getName] eq $::spares(clock_pin)} {
                    $iterm connect $clock_net
                } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs $iterm
                }
            }
            if {![$master isSequential]} {
                lappend untouchable $inst
            }
        }
        set tie_count 0
        for {set first 0} {$first < [llength $inputs]} {incr first $::spares(tie_fanout)} {
            set tie [odb::dbInst_create $::block $tie_master "spare_${group}_tie_${tie_count}"]
            $tie setLocation [expr {$x + $offset}] $y
            $tie setPlacementStatus PLACED
            incr offset [$tie_master getWidth]
            set net [odb::dbNet_create $::block "spare_${group}_low_${tie_count}"]
            foreach iterm [$tie getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    $iterm connect $net
                }
            }
            foreach iterm [lrange $inputs $first [expr {$first + $::spares(tie_fanout) - 1}]] {
                $iterm connect $net
            }
            lappend untouchable $tie
            incr tie_count
        }
        # global_connect skips a cell that is marked do-not-touch (ODB-0383), so the group takes its
        # supplies first (run r13: 64 supply pins of four groups on no net, sign-off's grid check)
        connect_supplies
        foreach inst [$::block getInsts] {
            if {![string match spare_${group}_* [$inst getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    error "spare round: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
                }
            }
        }
        foreach inst $untouchable {
            $inst setDoNotTouch 1
        }
        lappend lines [format "spare_%d at (%.1f, %.1f), %.1f um from the nearest group, clock %s" \
            $group [dbu_to_um $x] [dbu_to_um $y] [dbu_to_um $worst] [$clock_net getName]]
        set nearest [lmap distance $nearest cell $cells {
            expr {min($distance, hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y))}
        }]
    }
    lappend lines [format "farthest cell from a group after the round: %.1f um" [dbu_to_um [tcl::mathfunc::max {*}$nearest]]]
    write_report $::reports/eco_spares.txt [join $lines "\n"]
}
set edits(spares) {
    add_spare_groups
}

source flow/eco.tcl
