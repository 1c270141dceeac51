source flow/settings.tcl
source flow/common.tcl

# Parasitics of the routed wires for the ECO's timing, at nominal; the Makefile scales the
# capacitance for each corner. Extraction drops the router's patches, so nothing is written back.
read_db $::env(INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $eco(rcx_rules)
write_spef $::env(OUTPUT)
