# band_a_sample_iq's rising hold at clk as write_timing_model wrote it, without the derates
lassign $argv model copy written

proc read_lines {file} {
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    return $lines
}

# the values line of the rising hold constraint
proc hold_row {file lines} {
    set pin [lsearch -regexp $lines {^\s*pin\("band_a_sample_iq"\)}]
    set type [lsearch -start $pin -regexp $lines {^\s*timing_type\s*:\s*hold_rising;}]
    set row [lsearch -start $type -regexp $lines {^\s*values\(}]
    if {$pin < 0 || $type < 0 || $row < 0 || ![regexp {^\s*rise_constraint\(} [lindex $lines $row-1]]} {
        error "$file: no rising hold on band_a_sample_iq"
    }
    return $row
}

set lines [read_lines $model]
set written_lines [read_lines $written]
set row [hold_row $model $lines]
set lines [lreplace $lines $row $row [lindex $written_lines [hold_row $written $written_lines]]]

set out [open $copy w]
puts -nonewline $out [join $lines "\n"]
close $out

# the arc that the comparison must name
puts "band_a_sample_iq clk hold_rising rise_constraint"
