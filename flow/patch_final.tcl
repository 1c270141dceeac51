source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports

read_db $build/13_patch.odb
read_libraries
set block [ord::get_db_block]

# the patch adds nets only, so names stay apart from cells as the release's final stage left them
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        error "net [$net getName] is named like a cell"
    }
}
report_cell_count $reports/final_cells.txt

write_db $build/13_final.odb
write_def $build/13_final.def
write_verilog $build/13_final.v
