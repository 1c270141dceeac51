proc fail {text} {
    puts "FAIL antenna report: $text"
    exit 1
}

foreach name {ODB OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set $name"
    }
}
set database $::env(ODB)
set output $::env(OUTPUT)
set before [expr {[info exists ::env(BEFORE)] ? $::env(BEFORE) : ""}]
set stages [expr {[info exists ::env(STAGES)] ? $::env(STAGES) : ""}]
foreach file [list flow/settings.tcl flow/common.tcl flow/clock_report.tcl $database {*}$before] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
source flow/settings.tcl
source flow/common.tcl
source flow/clock_report.tcl
set_thread_count 4
if {[catch {read_db $database} message]} {
    fail "$database cannot be read: $message"
}
set block [ord::get_db_block]

# Regions of the L from the database's own core box, since the settings may already describe
# a later floorplan
set core [$block getCoreArea]
set floorplan(core) [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {dbu_to_um $value}]
set regions {corner clock north east rest}
array set region_name {
    corner "inside corner (u_core.u_engine)"
    clock "clock trunk and branches"
    north "north arm"
    east "east arm"
    rest "rest of the L"
}

proc unit_of {name} {
    if {[regexp {^u_core\.(u_[A-Za-z0-9_]+)\.} [string map {\\ {}} $name] -> unit]} {
        return $unit
    }
    return ""
}

# The unit of u_core that a net serves. Combinational cells and repair buffers carry no
# hierarchy, so the search widens gate by gate, up to two gates away, until it meets named nets
# or cells. It stops at registers, macros and pads and at high-fanout nets (clocks, resets,
# scan enable).
proc net_unit {net} {
    set seen [dict create [$net getName] 1]
    set nets [list $net]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set counts {}
        foreach current $nets {
            foreach name [concat [list [$current getName]] [lmap iterm [$current getITerms] {[$iterm getInst] getName}]] {
                set unit [unit_of $name]
                if {$unit ne ""} {
                    dict incr counts $unit
                }
            }
        }
        if {[dict size $counts]} {
            return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        }
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock] || [$master isPad]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
                        continue
                    }
                    if {[dict exists $seen [$other_net getName]] || [llength [$other_net getITerms]] > 40} {
                        continue
                    }
                    dict set seen [$other_net getName] 1
                    lappend next $other_net
                }
            }
        }
        set nets $next
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Clock nets are those that a trunk or branch buffer drives, and the net from the clk pad to
# the first trunk buffer. The engine's nets stand at the inside corner wherever their driver
# is; the rest go by their driver's place.
proc net_region {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set name [$driver getName]
        if {[string match clock_trunk_* $name] || [string match clock_branch_* $name] || $name eq $::clock(root_pad)} {
            return clock
        }
    }
    if {[net_unit $net] eq "u_engine"} {
        return corner
    }
    set place $driver
    if {$place eq "NULL" && [llength [$net getITerms]]} {
        set place [[lindex [$net getITerms] 0] getInst]
    }
    if {$place eq "NULL"} {
        return rest
    }
    switch [clock_region $place] {
        north {return north}
        east {return east}
    }
    return rest
}

array set region_of {}
proc region_of_net {net} {
    set name [$net getName]
    if {![info exists ::region_of($name)]} {
        set ::region_of($name) [net_region $net]
    }
    return $::region_of($name)
}

# The verbose report of check_antennas lists every net with gate pins, each pin's ratios layer by
# layer and the ratio that the rules require there, and every line must be one of the forms
# below. Worst entries are kept by region, layer and kind: by the share of the required ratio
# where a rule applies, by the ratio itself where none does.
proc read_check_report {file} {
    global block worst net_worst violating_nets violating_pins nets_read pins_read
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set net ""
    set pin ""
    set layer ""
    set pending ""
    set line_number 0
    foreach line $lines {
        incr line_number
        set text [string trim $line]
        if {$text eq ""} {
            continue
        }
        if {[string match {Net: *} $text]} {
            set net_name [string range $text 5 end]
            set net [$block findNet $net_name]
            if {$net eq "NULL" || $pending ne ""} {
                fail "$file:$line_number: net $net_name is not in the database, or a layer is cut short"
            }
            set region [region_of_net $net]
            set net_worst($net_name) {0.0 {} {} {} {} {}}
            set pin ""
            set layer ""
            incr nets_read
            continue
        }
        if {[string match {Pin: *} $text]} {
            if {$net eq "" || $pending ne "" || [scan $text {Pin: %s (%[^)])%n} pin master end] != 3 || $end != [string length $text]} {
                fail "$file:$line_number: pin outside a net or unread: $text"
            }
            set pin_violated 0
            set layer ""
            incr pins_read
            continue
        }
        if {[string match {Layer: *} $text]} {
            if {$pin eq "" || $pending ne "" || [scan $text {Layer: %s%n} layer end] != 2 || $end != [string length $text]} {
                fail "$file:$line_number: layer outside a pin or unread: $text"
            }
            continue
        }
        if {[string match {Partial area ratio: *} $text] || [string match {Cumulative area ratio: *} $text]} {
            set kind [expr {[string index $text 0] eq "P" ? "partial" : "cumulative"}]
            set value [string trim [string range $text [expr {[string first : $text] + 1}] end]]
            if {$layer eq "" || $pending ne "" || ![string is double -strict $value]} {
                fail "$file:$line_number: unexpected ratio: $text"
            }
            set pending [list $kind $value]
            continue
        }
        if {[string match {Required ratio: *} $text]} {
            set rest [string trim [string range $text 15 end]]
            set violated [string match {* (VIOLATED)} $rest]
            if {$violated} {
                set rest [string range $rest 0 end-11]
            }
            set open [string first ( $rest]
            set required [string trim [string range $rest 0 $open-1]]
            set rule [string range $rest $open+1 end]
            lassign $pending kind value
            set expected [expr {$kind eq "partial" ? {{Gate area)} {Side area)}} : {{Cumulative area)} {Cumulative side area)}}}]
            if {$pending eq "" || $open < 0 || $rule ni $expected || ![string is double -strict $required]} {
                fail "$file:$line_number: required ratio without its ratio, or unread: $text"
            }
            set pending ""
            if {[string match *side* [string tolower $rule]]} {
                continue
            }
            set score [expr {$required > 0 ? $value / $required : $value}]
            set key $region,$layer,$kind
            if {![info exists worst($key)] || $score > [lindex $worst($key) 0]} {
                set worst($key) [list $score $value $required $net_name $pin]
            }
            if {$required > 0 && $score > [lindex $net_worst($net_name) 0]} {
                set net_worst($net_name) [list $score $layer $kind $value $required $pin]
            }
            if {$violated} {
                if {$net_name ni $violating_nets} {
                    lappend violating_nets $net_name
                }
                if {!$pin_violated} {
                    set pin_violated 1
                    incr violating_pins
                }
            }
            continue
        }
        fail "$file:$line_number: unparsed line: $text"
    }
    if {$pending ne ""} {
        fail "$file: the report ends inside a layer"
    }
}

# With no wires, check_antennas would judge the global router's guides instead.
set wired 0
foreach net [$block getNets] {
    incr wired [expr {[$net getWire] ne "NULL"}]
}
if {!$wired} {
    fail "$database has no routed net"
}

# CHECK_REPORT names a verbose report that an earlier check_antennas wrote on this database.
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set check_file $::env(CHECK_REPORT)
    set reported_nets ""
} else {
    set check_file [file rootname $output]_check.rpt
    if {[catch {set reported_nets [check_antennas -verbose -report_file $check_file]} message]} {
        fail "check_antennas stopped: $message"
    }
}
if {![file readable $check_file]} {
    fail "no check_antennas report at $check_file"
}
array set worst {}
array set net_worst {}
set violating_nets {}
set violating_pins 0
set nets_read 0
set pins_read 0
read_check_report $check_file
if {$nets_read == 0} {
    fail "$check_file: no net was checked (is $database routed?)"
}
if {$reported_nets ne ""} {
    if {[llength $violating_nets] != $reported_nets} {
        fail "check_antennas returned $reported_nets violating nets, its report lists [llength $violating_nets]"
    }
    file delete $check_file
}

proc format_use {entry} {
    lassign $entry use layer kind value required pin
    if {$layer eq ""} {
        return "no rule met"
    }
    return [format "%.2f of its limit: %s %s %.2f against %.2f at %s" $use $layer $kind $value $required $pin]
}

# by region: nets checked, nets failing, and the net nearest its limit
proc region_summary {} {
    global region_of net_worst violating_nets
    set summary {}
    foreach name [array names net_worst] {
        set region $region_of($name)
        dict update summary $region entry {
            if {![info exists entry]} {
                set entry [list 0 0 {0.0 {} {} {} {} {}} {}]
            }
            lassign $entry checked failing worst worst_net
            incr checked
            if {$name in $violating_nets} {
                incr failing
            }
            if {[lindex $net_worst($name) 0] > [lindex $worst 0]} {
                set worst $net_worst($name)
                set worst_net $name
            }
            set entry [list $checked $failing $worst $worst_net]
        }
    }
    return $summary
}
set summary [region_summary]

# A run on an earlier database (BEFORE) hands over its failing nets and worst figures.
if {[info exists ::env(HANDOVER)]} {
    set failing {}
    foreach name $violating_nets {
        lappend failing [list $name $region_of($name) $net_worst($name)]
    }
    set channel [open $::env(HANDOVER) w]
    puts $channel [list [array get worst] $failing $summary $violating_pins]
    close $channel
    exit 0
}

set lines [list "Antenna report on $database (check_antennas -verbose on the technology LEF's rules)" ""]

# rules as the database holds them
lappend lines "Rules by layer, ratio to the connected gate area with no diffusion on the net (technology LEF):"
lappend lines [format "  %-10s %8s %11s" layer partial cumulative]
foreach tech_layer [[ord::get_db_tech] getLayers] {
    if {[$tech_layer hasDefaultAntennaRule]} {
        set rule [$tech_layer getDefaultAntennaRule]
        lappend lines [format "  %-10s %8s %11s" [$tech_layer getName] \
            [expr {[$rule getPAR] > 0 ? [format %.0f [$rule getPAR]] : "-"}] \
            [expr {[$rule getCAR] > 0 ? [format %.0f [$rule getCAR]] : "-"}]]
    }
}
lappend lines "  A net that also holds diffusion (a diode or a driver's drain) is held to the LEF's ANTENNADIFF"
lappend lines "  tables instead; the required ratio below is the one that check_antennas applied at that pin."
lappend lines ""

lappend lines "check_antennas: [llength $violating_nets] nets and $violating_pins pins break a rule; $nets_read nets and $pins_read gate pins checked"
lappend lines ""

proc summary_row {summary region} {
    if {![dict exists $summary $region]} {
        return [list 0 0 - - - -]
    }
    lassign [dict get $summary $region] checked failing worst name
    lassign $worst share layer kind
    if {$layer eq ""} {
        return [list $checked $failing - - - -]
    }
    return [list $checked $failing [format %.2f $share] $layer $kind $name]
}
lappend lines "By region: nets checked, nets failing, and the net nearest its limit (share: ratio over required ratio):"
lappend lines [format "  %-7s %-33s %7s %7s %6s %-8s %-11s %s" region "" nets failing share layer kind "worst net"]
foreach region $regions {
    lappend lines [format "  %-7s %-33s %7d %7d %6s %-8s %-11s %s" $region $region_name($region) {*}[summary_row $summary $region]]
}
lappend lines "  corner: nets of u_core.u_engine, by name, within two gates; clock: nets driven by clock_trunk_* and"
lappend lines "  clock_branch_* cells and the clk pad's core net; north, east: by the driver's place against the empty"
lappend lines "  corner (flow/clock_report.tcl clock_region); rest: the other nets"
lappend lines ""

# worst ratio of each region, layer and kind
set layer_order {}
foreach tech_layer [[ord::get_db_tech] getLayers] {
    lappend layer_order [$tech_layer getName]
}
set counts {}
foreach name [array names net_worst] {
    dict incr counts $region_of($name)
}
lappend lines "Worst net by region, layer and kind: nearest its limit where the layer has a rule of that kind,"
lappend lines "else with the highest ratio (the required ratio is that of the same pin, raised by any diffusion on the net):"
lappend lines [format "  %-7s %-8s %-11s %9s %9s %6s  %s" region layer kind ratio required share "net / pin"]
foreach region $regions {
    foreach layer $layer_order {
        foreach kind {partial cumulative} {
            if {[info exists worst($region,$layer,$kind)]} {
                lassign $worst($region,$layer,$kind) score value required name pin
                set share -
                if {$required > 0} {
                    set share [format %.2f $score]
                    set required [format %.0f $required]
                } else {
                    set required -
                }
                lappend lines [format "  %-7s %-8s %-11s %9.2f %9s %6s  %s / %s" $region $layer $kind $value $required $share $name $pin]
            }
        }
    }
}
lappend lines ""

# nets nearest their limit
lappend lines "Nets nearest their limit by region (ratio over the required ratio, at the worst pin and layer):"
foreach region $regions {
    set entries {}
    foreach name [array names net_worst] {
        if {$region_of($name) eq $region} {
            lappend entries [list $name {*}$net_worst($name)]
        }
    }
    set count [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
    lappend lines "  $region_name($region), $count nets checked:"
    foreach entry [lrange [lsort -real -decreasing -index 1 $entries] 0 4] {
        lappend lines "    [lindex $entry 0]: [format_use [lrange $entry 1 end]]"
    }
}
lappend lines ""

# diodes by region, and by the stage whose database first holds them (same name on the same net)
proc diode_list {block} {
    set diodes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::antenna(diode)} {
            continue
        }
        set net_name ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                set net_name [[$iterm getNet] getName]
            }
        }
        dict set diodes [$inst getName] $net_name
    }
    return $diodes
}
set diodes [diode_list $block]
set stage_diodes {}
set stage_lines {}
set directory [file dirname $database]
foreach stage $stages {
    set stage_database $directory/$stage.odb
    if {![file readable $stage_database]} {
        fail "stage $stage: $stage_database is missing"
    }
    set other [odb::dbDatabase_create]
    if {[catch {odb::read_db $other $stage_database} message]} {
        fail "$stage_database cannot be read: $message"
    }
    dict set stage_diodes $stage [diode_list [[$other getChip] getBlock]]
    odb::dbDatabase_destroy $other

    # The router's own count of what each antenna repair inserted. A stage database that is a
    # copy of another (the last ECO setup round) has no log of its own.
    set stage_log $directory/$stage.log
    if {![file readable $stage_log]} {
        lappend stage_lines [list $stage - - - - [dict size [dict get $stage_diodes $stage]] "no log"]
        if {[file normalize $stage_database] eq [file normalize $database]} {
            break
        }
        continue
    }
    set channel [open $stage_log]
    set log [read $channel]
    close $channel
    set inserted 0
    set jumpers 0
    set jumper_nets 0
    set repairs {}
    foreach {-> count} [regexp -all -inline {GRT-0015\] Inserted (\d+) diodes} $log] {
        incr inserted $count
        lappend repairs $count
    }
    foreach {-> count nets} [regexp -all -inline {GRT-0302\] Inserted (\d+) jumpers for (\d+) nets} $log] {
        incr jumpers $count
        incr jumper_nets $nets
    }
    set left -
    foreach line [split $log "\n"] {
        if {[regexp {GRT-0012\] Found (\d+) antenna violations} $line -> count] || [regexp {ANT-0002\] Found (\d+) net violations} $line -> count]} {
            set left $count
        }
    }
    lappend stage_lines [list $stage $inserted $jumpers $jumper_nets $left [dict size [dict get $stage_diodes $stage]] [join $repairs " + "]]
    if {[file normalize $stage_database] eq [file normalize $database]} {
        break
    }
}
set stage_names [concat [dict keys $stage_diodes] later]
array set diode_count {}
set moved 0
set stage_names_of {}
dict for {name net_name} $diodes {
    set stage later
    dict for {candidate list} $stage_diodes {
        if {[dict exists $list $name]} {
            set stage $candidate
            incr moved [expr {[dict get $list $name] ne $net_name}]
            break
        }
    }
    dict lappend stage_names_of $stage $name
    set region rest
    if {$net_name ne ""} {
        set region [region_of_net [$block findNet $net_name]]
    }
    incr diode_count($region,$stage)
}
lappend lines "Antenna diodes ($antenna(diode)) by the region of their net and by the first stage database that holds"
lappend lines "them (repair_antennas gives every diode the same prefix, so the name alone does not tell the stage):"
set header [format "  %-7s" region]
foreach stage $stage_names {
    append header [format " %20s" $stage]
}
lappend lines "$header [format %7s total]"
foreach region $regions {
    set row [format "  %-7s" $region]
    set total 0
    foreach stage $stage_names {
        set value [expr {[info exists diode_count($region,$stage)] ? $diode_count($region,$stage) : 0}]
        append row [format " %20d" $value]
        incr total $value
    }
    lappend lines "$row [format %7d $total]"
}
lappend lines "  total in the database: [dict size $diodes], of which $moved now sit on another net than in that stage (a net split by a later buffer)"
foreach stage $stage_names {
    if {[dict exists $stage_names_of $stage]} {
        set names [lsort -dictionary [dict get $stage_names_of $stage]]
        lappend lines "  names first held by $stage: [lindex $names 0] to [lindex $names end]"
    }
}
lappend lines ""
if {[llength $stage_lines]} {
    lappend lines "Antenna repair in each stage's log (GRT-0015 diodes, GRT-0302 jumpers, a jumper being a hop to a"
    lappend lines "higher layer in the global route; the log does not name the nets, and the routed wire does not mark it;"
    lappend lines "left: the last count of violating nets in the log, GRT-0012 on guides or ANT-0002 on wires):"
    lappend lines [format "  %-18s %7s %8s %12s %5s %13s  %s" stage diodes jumpers "jumper nets" left "diodes in db" "diodes by repair"]
    foreach entry $stage_lines {
        lappend lines [format "  %-18s %7s %8s %12s %5s %13d  %s" {*}$entry]
    }
    lappend lines ""
}

# Nets that failed on the earlier database: what each has now, diodes and wire by layer
proc layer_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
            }
        }
    }
    return [dict map {layer length} $lengths {format %.0f [dbu_to_um $length]}]
}

# the diodes and the other cells on a net, by name
proc net_cells {block name} {
    set net [$block findNet $name]
    set diodes {}
    set cells {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::antenna(diode)} {
                lappend diodes [$inst getName]
            } else {
                lappend cells [$inst getName]
            }
        }
    }
    return [list [lsort -dictionary -unique $diodes] [lsort -dictionary -unique $cells]]
}

proc changes {old new} {
    set added {}
    foreach name $new {
        if {$name ni $old} {
            lappend added $name
        }
    }
    set removed {}
    foreach name $old {
        if {$name ni $new} {
            lappend removed $name
        }
    }
    set parts {}
    if {[llength $added]} {
        lappend parts "added [join $added {, }]"
    }
    if {[llength $removed]} {
        lappend parts "removed [join $removed {, }]"
    }
    return [join $parts "; "]
}

if {$before ne ""} {
    set handover [file rootname $output]_before.tcl
    if {[catch {exec env ODB=$before OUTPUT=$output HANDOVER=$handover STAGES= BEFORE= CHECK_REPORT= \
        openroad -no_init -exit -threads 4 scripts/antenna_report.tcl >@ stdout 2>@ stderr} message]} {
        fail "the run on $before failed: $message"
    }
    set channel [open $handover]
    lassign [read $channel] worst_before failing_before summary_before violating_pins_before
    close $channel
    file delete $handover
    array set earlier $worst_before

    lappend lines "Before and after: $before, then $database"
    lappend lines "  failing nets: [llength $failing_before] ($violating_pins_before pins) before, [llength $violating_nets] ($violating_pins pins) after"
    lappend lines "  by region, failing nets and the net nearest its limit, before | after:"
    lappend lines [format "  %-7s %7s %6s %-8s %-34s | %7s %6s %-8s %s" region failing share layer net failing share layer net]
    foreach region $regions {
        lassign [summary_row $summary_before $region] - failing share layer - name
        set row [format "  %-7s %7d %6s %-8s %-34s" $region $failing $share $layer $name]
        lassign [summary_row $summary $region] - failing share layer - name
        lappend lines "$row | [format "%7d %6s %-8s %s" $failing $share $layer $name]"
    }
    lappend lines "  share of the required ratio at the worst pin, by region and layer where a rule applies:"
    lappend lines [format "  %-7s %-8s %-11s %10s %10s  %s" region layer kind before after "worst net before"]
    foreach region $regions {
        foreach layer $layer_order {
            foreach kind {partial cumulative} {
                set key $region,$layer,$kind
                if {![info exists earlier($key)] || [lindex $earlier($key) 2] <= 0} {
                    continue
                }
                set after -
                if {[info exists worst($key)]} {
                    set after [format %.2f [lindex $worst($key) 0]]
                }
                lappend lines [format "  %-7s %-8s %-11s %10.2f %10s  %s" $region $layer $kind [lindex $earlier($key) 0] $after \
                    [lindex $earlier($key) 3]]
            }
        }
    }
    lappend lines ""

    set other [odb::dbDatabase_create]
    if {[catch {odb::read_db $other $before} message]} {
        fail "$before cannot be read: $message"
    }
    set before_block [[$other getChip] getBlock]
    lappend lines "Nets that failed before, and what changed (wire by layer in um, before -> after):"
    set tally [dict create failing 0 passing 0 diode 0 cells 0 rerouted 0]
    foreach entry [lsort -index 1 $failing_before] {
        lassign $entry name region usage
        lappend lines "  $name ($region): before [format_use $usage]"
        set now [$block findNet $name]
        if {$now eq "NULL"} {
            lappend lines "    not in $database (renamed or removed)"
            continue
        }
        set now_usage [expr {[info exists net_worst($name)] ? [format_use $net_worst($name)] : "no gate pin"}]
        lappend lines "    after [expr {$name in $violating_nets ? "still failing" : "passing"}]: $now_usage"
        lassign [net_cells $before_block $name] old_diodes old_cells
        lassign [net_cells $block $name] new_diodes new_cells
        dict incr tally [expr {$name in $violating_nets ? "failing" : "passing"}]
        foreach diode $new_diodes {
            if {$diode ni $old_diodes} {
                dict incr tally diode
                break
            }
        }
        foreach cell $new_cells {
            if {$cell ni $old_cells} {
                dict incr tally cells
                break
            }
        }
        set diode_changes [changes $old_diodes $new_diodes]
        lappend lines "    diodes: [llength $old_diodes] before, [llength $new_diodes] after[expr {$diode_changes eq "" ? "" : " ($diode_changes)"}]"
        set cell_changes [changes $old_cells $new_cells]
        if {$cell_changes ne ""} {
            lappend lines "    other cells on the net: $cell_changes"
        }
        set old_lengths [layer_lengths [$before_block findNet $name]]
        set new_lengths [layer_lengths $now]
        set by_layer {}
        foreach layer $layer_order {
            set old [expr {[dict exists $old_lengths $layer] ? [dict get $old_lengths $layer] : 0}]
            set new [expr {[dict exists $new_lengths $layer] ? [dict get $new_lengths $layer] : 0}]
            if {$old || $new} {
                lappend by_layer "$layer $old -> $new"
            }
            if {$new < $old} {
                dict incr tally "less $layer"
            }
            if {$old && !$new} {
                dict incr tally "no $layer"
            }
        }
        set rerouted [expr {$old_lengths eq $new_lengths ? "wire unchanged" : "wire changed"}]
        dict incr tally rerouted [expr {$old_lengths ne $new_lengths}]
        lappend lines "    $rerouted: [join $by_layer {, }]"
    }
    set wire_counts {}
    foreach layer $layer_order {
        foreach kind {less no} {
            if {[dict exists $tally "$kind $layer"]} {
                lappend wire_counts "[dict get $tally "$kind $layer"] with [expr {$kind eq "less" ? "less" : "none left on"}] $layer"
            }
        }
    }
    lappend lines "  of [llength $failing_before]: [dict get $tally passing] pass now, [dict get $tally diode] have a new diode,\
        [dict get $tally cells] a new cell of another kind, [dict get $tally rerouted] are rerouted"
    lappend lines "  by layer: [join $wire_counts {, }]"
    odb::dbDatabase_destroy $other
    lappend lines ""
}

write_report $output [join $lines "\n"]
