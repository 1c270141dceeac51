source flow/settings.tcl
source flow/common.tcl
set mode $::env(MODE)

read_db $::env(ODB)
read_libraries
read_mode_sdc $mode
set block [ord::get_db_block]
set faults {}

# unconstrained endpoints
# Two kinds are left out: scan inputs that nothing drives until the chains are stitched, and the
# forwarded clock ports, which are the sources of their generated clocks.
set sources {}
foreach defined_clock [all_clocks] {
    foreach pin [get_property $defined_clock sources] {
        lappend sources [get_full_name $pin]
    }
}
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL"} {
            dict set loose [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
        }
    }
}
set unstitched 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $finding 1 end] {
        if {[dict exists $loose [string map {\\ {}} $name]]} {
            incr unstitched
        } elseif {$name ni $sources} {
            lappend faults "unconstrained endpoint $name"
        }
    }
}

# macros: placed, on the manufacturing grid, inside the core box, clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "macro [$inst getName] is not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] leaves the core box"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# supply pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}

# every supply pin reaches the grid in metal
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "$net grid: $message"
    }
}

puts "mode $mode: [llength $macros] macros, $unstitched scan pins wait for stitching"
foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    error "mode $mode: [llength $faults] faults"
}
puts "mode $mode: no unconstrained endpoint, unmatched constraint, illegal macro or loose supply pin"
