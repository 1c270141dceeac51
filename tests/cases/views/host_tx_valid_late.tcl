# host_tx_valid's rising output from host_rx_clk made 0.5 ns later at every load
lassign $argv model copy
set in [open $model]
set lines [split [read $in] "\n"]
close $in

set pin [lsearch -regexp $lines {^\s*pin\("host_tx_valid"\)}]
set table [lsearch -start $pin -regexp $lines {^\s*cell_rise\(}]
set row [lsearch -start $table -regexp $lines {^\s*values\(}]
if {$pin < 0 || $table < 0 || $row < 0} {
    error "$model: no rising delay on host_tx_valid"
}
regexp {values\("([^"]*)"\)} [lindex $lines $row] -> values
set later [lmap value [split $values ,] {format %.5f [expr {$value + 0.5}]}]
set lines [lreplace $lines $row $row "          values(\"[join $later ,]\");"]

set out [open $copy w]
puts -nonewline $out [join $lines "\n"]
close $out

# the arc that the comparison must name
puts "host_tx_valid host_rx_clk rising_edge cell_rise"
