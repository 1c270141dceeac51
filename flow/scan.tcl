source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)

# netlist
read_lef $kit(tech_lef)
foreach lef $kit(lefs) {
    read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $synth(top)

# scan flops
# Flops are swapped before any supply pin is connected, because scan_replace crashes on this kit
# once the cells' supply pins are on a net. The chains are stitched after placement.
set_dft_config -max_chains $scan(max_chains) -clock_mixing no_mix
scan_replace
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    incr scan_flops [string match sg13g2_sdf* [[$inst getMaster] getName]]
}
report_cell_count $build/reports/scan_cells.txt [list "scan_flops $scan_flops"]

write_db $build/2_scan.odb
