source flow/settings.tcl
source flow/common.tcl
if {[info exists ::env(SETTINGS)]} {
    source $::env(SETTINGS)
}
set database $::env(ODB)
set output $::env(OUTPUT)
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set faults {}

proc um {value} {
    set text [format %.3f [dbu_to_um $value]]
    regsub {\.?0+$} $text {} text
    return $text
}

proc stop_on_faults {} {
    if {![llength $::faults]} {
        return
    }
    foreach fault $::faults {
        puts "FAIL $fault"
    }
    puts "FAIL pinout: the database, the settings and the RTL disagree"
    exit 1
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# pads by the die edge nearest to each
foreach side {north east south west} {
    set placed($side) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getType] eq "PAD_SPACER"} {
        continue
    }
    lassign [centre [$inst getBBox]] x y
    set distances [list north [expr {[$die yMax] - $y}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    lappend placed($side) [list [expr {$side in {north south} ? $x : $y}] [$inst getName]]
    set side_of([$inst getName]) $side
}

# the settings' side and order against the database
foreach side {north east south west} {
    set order [lmap pad [lsort -integer -index 0 $placed($side)] {lindex $pad 1}]
    set listed $floorplan(pads_$side)
    if {$order eq $listed} {
        continue
    }
    foreach pad $listed {
        if {![info exists side_of($pad)]} {
            lappend faults "$pad is listed on the $side side and is not a pad of the database"
        } elseif {$side_of($pad) ne $side} {
            lappend faults "$pad is listed on the $side side and placed on the $side_of($pad) side"
        }
    }
    foreach pad $order {
        if {$pad ni $listed} {
            lappend faults "$pad is placed on the $side side and not listed there"
        }
    }
    set index [lsearch -exact [lmap placed_pad $order listed_pad $listed {expr {$placed_pad eq $listed_pad}}] 0]
    if {[lindex $order $index] ne "" && [lindex $listed $index] ne ""} {
        lappend faults "$side side, position [expr {$index + 1}]: [lindex $order $index] in the database,\
            [lindex $listed $index] in the settings"
    }
}
stop_on_faults

# scan chains: the stitch settings, each held to the scan-out multiplexer of the core's RTL
set in [open rtl/lanesboro_core.v]
set rtl [read $in]
close $in
set multiplexers [regexp -all -inline -line {^\s*assign\s+(\S+)\s*=\s*scan_mode\s*\?\s*(\S+)\s*:} $rtl]
set scan_outputs {}
foreach {line scan_out scan_in} $multiplexers {
    dict set scan_outputs $scan_out $scan_in
}

# ports of each pad, through its bond pad
proc bond_net {pad} {
    set bond [$::block findInst IO_BOND_$pad]
    if {$bond eq "NULL" || [[$bond getMaster] getName] ne $::floorplan(bond_pad)} {
        error "$pad has no $::floorplan(bond_pad)"
    }
    foreach iterm [$bond getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            return [list $bond [$iterm getNet]]
        }
    }
    error "the bond pad of $pad is not connected"
}
proc port_of {pad} {
    set bterms [[lindex [bond_net $pad] 1] getBTerms]
    if {[llength $bterms] != 1} {
        error "$pad reaches [llength $bterms] ports"
    }
    return [lindex $bterms 0]
}

set shift_clocks {}
foreach chain $stitch(chains) {
    lassign $chain index in_pad out_pad clock_pad
    set in_port [port_of $in_pad]
    set out_port [port_of $out_pad]
    if {[$in_port getIoType] ne "INPUT" || [$out_port getIoType] ne "OUTPUT"} {
        lappend faults "chain $index runs from [$in_port getIoType] [$in_port getName] to [$out_port getIoType] [$out_port getName]"
    }
    set rtl_input [expr {[dict exists $scan_outputs [$out_port getName]] ? [dict get $scan_outputs [$out_port getName]] : "none"}]
    if {$rtl_input ne [$in_port getName]} {
        lappend faults "chain $index: [$out_port getName] selects $rtl_input under scan_mode in the RTL, [$in_port getName] in the settings"
    }
    dict unset scan_outputs [$out_port getName]
    set shift_use([$in_port getName]) "scan in, chain $index"
    set shift_use([$out_port getName]) "scan out, chain $index"
    dict lappend shift_clocks [[port_of $clock_pad] getName] $index
}
foreach scan_out [dict keys $scan_outputs] {
    lappend faults "the RTL's scan-out multiplexer on $scan_out belongs to no chain of the settings"
}
dict for {port indices} $shift_clocks {
    set indices [lsort -integer $indices]
    if {[llength $indices] > 2 && [lindex $indices end] - [lindex $indices 0] == [llength $indices] - 1} {
        set text "chains [lindex $indices 0] to [lindex $indices end]"
    } elseif {[llength $indices] > 1} {
        set text "chains [join $indices {, }]"
    } else {
        set text "chain $indices"
    }
    set shift_use($port) "shift clock, $text"
}

# test pins held by each mode's case analysis
foreach mode {func shift bist} {
    foreach file $sdc($mode) {
        set in [open $file]
        foreach {line value port} [regexp -all -inline -line {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]} [read $in]] {
            set held($mode,$port) [expr {$value ? "held high" : "held low"}]
        }
        close $in
    }
}

# Use of each signal in func, and in shift and bist where that differs. Chain pins, shift clocks and
# held test pins come from the settings, the RTL and the constraints above.
set uses {
    {^clk$} {core clock} {} {}
    {^rst_n$} {asynchronous reset, active low} {drives every asynchronous reset directly} {}
    {^scan_mode$} {} {} {}
    {^scan_enable$} {} {scan enable} {}
    {^bist_enable$} {} {low} {runs memory BIST}
    {^bist_done$} {low} {} {BIST finished}
    {^bist_fail$} {low} {} {a memory failed BIST}
    {^band_(a|b)_sample_clk$} {sample clock, clk / 18} {} {}
    {^band_(a|b)_sample\[(\d+)\]$} {sample word, bit \2} {} {}
    {^band_(a|b)_sample_iq$} {high during the I word} {} {}
    {^band_(a|b)_ctl_clk$} {control clock, clk / 6} {} {}
    {^band_(a|b)_ctl_data$} {control word, most significant bit first} {} {}
    {^band_(a|b)_ctl_load$} {commits the control word} {} {}
    {^host_rx_clk$} {host link clock} {} {}
    {^host_rx_data\[(\d+)\]$} {nibble from the host, bit \1} {} {}
    {^host_rx_valid$} {frames the nibbles from the host} {} {}
    {^host_rx_ready$} {the host may start a packet} {} {}
    {^host_tx_clk$} {host_rx_clk forwarded} {} {}
    {^host_tx_data\[(\d+)\]$} {nibble to the host, bit \1} {} {}
    {^host_tx_valid$} {frames the nibbles to the host} {} {}
}

proc signal_uses {port} {
    foreach {pattern func shift bist} $::uses {
        if {![regexp $pattern $port]} {
            continue
        }
        set texts {}
        foreach mode {func shift bist} text [list $func $shift $bist] {
            regsub $pattern $port $text text
            if {[info exists ::held($mode,$port)]} {
                set text [expr {$text eq "" ? $::held($mode,$port) : "$::held($mode,$port), $text"}]
            }
            if {$mode eq "shift" && [info exists ::shift_use($port)]} {
                set text $::shift_use($port)
            }
            if {$text eq ""} {
                set text [expr {$mode eq "shift" ? "not used" : "as func"}]
            }
            lappend texts $text
        }
        return $texts
    }
    error "no use given for $port"
}

# one row a pad
set io_pins {iovdd iovss}
set core_pins {vdd vss}
foreach side {north east south west} {
    set rows($side) {}
    foreach pad $floorplan(pads_$side) {
        set inst [$block findInst $pad]
        set master [$inst getMaster]
        lassign [bond_net $pad] bond net
        set port [port_of $pad]
        lassign [centre [$bond getBBox]] x y
        set on_bond 0
        foreach bpin [$port getBPins] {
            foreach box [$bpin getBoxes] {
                if {[centre $box] eq [list $x $y]} {
                    set on_bond 1
                }
            }
        }
        if {!$on_bond} {
            lappend faults "[$port getName] has no pin on the bond pad of $pad"
        }
        array unset supply
        foreach iterm [$inst getITerms] {
            set supply([[$iterm getMTerm] getName]) [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
        }
        set io_domain [join [lmap pin $io_pins {set supply($pin)}] /]
        set core_domain [join [lmap pin $core_pins {set supply($pin)}] /]
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} {
            set direction [string tolower [$port getSigType]]
            if {$name in [lmap pin $core_pins {set supply($pin)}]} {
                set domain $core_domain
                set use "core [expr {$direction eq "power" ? "supply" : "ground"}]"
            } else {
                set domain $io_domain
                set use "pad ring [expr {$direction eq "power" ? "supply" : "ground"}]"
            }
            set uses_by_mode [list $use "as func" "as func"]
        } else {
            set direction [dict get {INPUT in OUTPUT out INOUT inout} [$port getIoType]]
            set domain $io_domain
            set signal_io_domain $io_domain
            set signal_core_domain $core_domain
            if {[catch {signal_uses $name} uses_by_mode]} {
                lappend faults $uses_by_mode
                continue
            }
        }
        lappend rows($side) [list [expr {[llength $rows($side)] + 1}] "``$pad``" "``$name``" $direction \
            "``[$master getName]``" $domain [um $x] [um $y] {*}$uses_by_mode]
    }
}
stop_on_faults

# the document
set count 0
set counts {}
foreach side {north east south west} {
    incr count [llength $rows($side)]
    lappend counts "[llength $rows($side)] on the $side side"
}
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set lines [list \
    ".. Written by scripts/pinout.tcl (make pinout) from $database and flow/settings.tcl. Edit the script, not this file." \
    "" \
    "Lanesboro-HLC pinout" \
    "====================" \
    "" \
    "Lanesboro-HLC has $count pads on a die of $die_width um by $die_height um,\
        [join [lrange $counts 0 end-1] {, }] and [lindex $counts end]. This pinout was written by\
        ``scripts/pinout.tcl`` from the final database ``$database``, which the script holds to the\
        pad order of the floorplan settings." \
    "" \
    "North and south pads are listed from west to east, east and west pads from south to north.\
        Bond pad centres are in um from the lower left corner of the die. Every signal pad switches\
        its pin on [join [split $signal_io_domain /] { and }] and meets the core on\
        [join [split $signal_core_domain /] { and }], and each supply pad feeds the domain named\
        beside it." \
    "" \
    "The last three columns give the use of each pin in the three timed modes. Scan chain pins are\
        those of the stitch settings, checked against the scan-out multiplexers of ``lanesboro_core``,\
        and held test pins follow the case analysis of each mode's constraints." \
    ]
foreach side {north east south west} {
    set title "[string totitle $side] side"
    lappend lines "" $title [string repeat - [string length $title]] ""
    set table [concat [list {No. Pad Signal Direction Cell Domain "x (um)" "y (um)" func shift bist}] $rows($side)]
    set widths {}
    foreach column [lsearch -all [lindex $table 0] *] {
        lappend widths [tcl::mathfunc::max {*}[lmap row $table {string length [lindex $row $column]}]]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set body {}
    foreach row $table {
        lappend body [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
    }
    lappend lines $rule [lindex $body 0] $rule {*}[lrange $body 1 end] $rule
}
set out [open $output w]
puts $out [join $lines "\n"]
close $out
puts "pinout: $count pads written to $output"
