# the east row's northernmost pad listed at the east end of the north row
set floorplan(pads_north) [concat $floorplan(pads_north) [lindex $floorplan(pads_east) end]]
set floorplan(pads_east) [lrange $floorplan(pads_east) 0 end-1]
