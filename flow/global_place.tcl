source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/4_pdn.odb
read_libraries
read_mode_sdc func
set_wire_parasitics slow
set_routing_layers -signal [join $route(signal_layers) -]
set_dont_use [concat $kit(dont_use) $route(dont_use)]

# placement
# Timing-driven placement stops in its rebuffering (an assertion in the required-time search) on
# this netlist with scan flops, so placement is wirelength-driven and timing is repaired after it.
global_placement -density $place(density)

# electrical repair, then legal positions, so that no cell or buffer is left in the empty corner or
# on a macro, where global placement may still overlap them
estimate_parasitics -placement
repair_design
detailed_placement

connect_supplies
report_cell_count $build/reports/global_place_cells.txt
report_worst_slack -max
report_tns
write_db $build/5_global_place.odb
