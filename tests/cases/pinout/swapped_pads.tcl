# the fifth and sixth pads of the north row in each other's place
set pads $floorplan(pads_north)
set floorplan(pads_north) [lreplace $pads 4 5 [lindex $pads 5] [lindex $pads 4]]
