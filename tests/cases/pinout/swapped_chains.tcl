# chains 0 and 1 with their scan-out pads exchanged, which the core's multiplexers contradict
set first [lindex $stitch(chains) 0]
set second [lindex $stitch(chains) 1]
set stitch(chains) [lreplace $stitch(chains) 0 1 [lreplace $first 2 2 [lindex $second 2]] [lreplace $second 2 2 [lindex $first 2]]]
