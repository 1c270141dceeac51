source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/2_scan.odb
read_libraries
set block [ord::get_db_block]

# die and core box
initialize_floorplan -die_area $floorplan(die) -core_area $floorplan(core) -site $kit(site)
foreach track $floorplan(tracks) {
    lassign $track layer x_pitch y_pitch
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}

# empty corner: no rows and no cells; the power grid stage closes it to signal wires
lassign [empty_corner] corner_x corner_y core_right core_top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $corner_y || [$box xMax] <= $corner_x} {
        continue
    }
    set name [$row getName]
    set origin [$row getOrigin]
    set site [$row getSite]
    set sites [expr {round(($corner_x - [lindex $origin 0]) / double([$site getWidth]))}]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}
set corner_box [list [dbu_to_um $corner_x] [dbu_to_um $corner_y] [dbu_to_um $core_right] [dbu_to_um $core_top]]
create_blockage -region $corner_box

# pad ring, with the supply pins on their nets before the pads' rails are joined by abutment
connect_supplies
make_fake_io_site -name IOLibSite -width 1 -height $floorplan(pad_height)
make_fake_io_site -name IOLibCSite -width $floorplan(pad_height) -height $floorplan(pad_height)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $floorplan(pad_offset)
place_pads -row IO_NORTH $floorplan(pads_north)
place_pads -row IO_EAST $floorplan(pads_east)
place_pads -row IO_SOUTH $floorplan(pads_south)
place_pads -row IO_WEST $floorplan(pads_west)
place_corners sg13g2_Corner
foreach side {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $side {*}$floorplan(pad_fill)
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond $floorplan(bond_pad) -offset $floorplan(bond_offset) $pads
remove_io_rows

# macro positions, from the core box, the empty corner and the channels
lassign $floorplan(core) left bottom right top
set site [[lindex [$block getRows] 0] getSite]
set site_width [dbu_to_um [$site getWidth]]
set row_height [dbu_to_um [$site getHeight]]
proc on_grid {value origin step rounding} {
    set steps [expr {($value - $origin) / $step}]
    set steps [dict get [dict create floor [expr {floor($steps + 1e-6)}] ceil [expr {ceil($steps - 1e-6)}] \
        round [expr {round($steps)}]] $rounding]
    return [expr {$origin + $steps * $step}]
}
proc site_x {value rounding} {
    return [on_grid $value $::left $::site_width $rounding]
}
proc row_y {value rounding} {
    return [on_grid $value $::bottom $::row_height $rounding]
}
set db [ord::get_db]
set bank [$db findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set bank_width [dbu_to_um [$bank getWidth]]
set bank_height [dbu_to_um [$bank getHeight]]
set table [$db findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set table_width [dbu_to_um [$table getWidth]]
set table_height [dbu_to_um [$table getHeight]]
set corner_left [dbu_to_um $corner_x]
set corner_bottom [dbu_to_um $corner_y]
set channel $floorplan(macro_channel)

# working banks in two rows below the corner, the east arm's flush with the core's east edge
set upper_y [row_y [expr {$corner_bottom - $floorplan(corner_clearance) - $bank_height}] floor]
set lower_y [row_y [expr {$upper_y - $floorplan(bank_row_gap) - $bank_height}] round]
set east_x [site_x [expr {$right - $bank_width}] floor]

# sine tables turned in the west column, stacked about the middle of the engine's channel
set table_x [site_x [expr {$left + $floorplan(west_column)}] ceil]
set middle [expr {($lower_y + $bank_height + $upper_y) / 2.0}]
set chirp_y [row_y [expr {$middle + $channel / 2.0}] ceil]
set twiddle_y [row_y [expr {$middle - $channel / 2.0 - $table_width}] floor]
set west_x [site_x [expr {$table_x + $table_height + $channel}] ceil]
set middle_x [site_x [expr {$west_x + $bank_width + $channel}] ceil]

# capture A at the top of the north arm, a channel short of the corner; the packet buffer in the
# north-west corner beside the host pads
set capture_x [site_x [expr {$corner_left - $channel - $bank_width}] floor]
set capture_y [row_y [expr {$top - $bank_height}] floor]
set buffer_y [row_y [expr {$top - $table_height}] floor]

set slots [dict create \
    north_capture [list $capture_x $capture_y] \
    upper_west [list $west_x $upper_y] \
    upper_east [list $east_x $upper_y] \
    lower_west [list $west_x $lower_y] \
    lower_middle [list $middle_x $lower_y] \
    lower_east [list $east_x $lower_y] \
    west_low [list $table_x $twiddle_y] \
    west_high [list $table_x $chirp_y] \
    north_west [list $left $buffer_y]]
foreach macro $floorplan(macros) {
    lassign $macro path master slot orient
    lassign [dict get $slots $slot] x y
    set inst [find_macro $path $master]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %s at (%.2f, %.2f) %s" $path $x $y $orient]
}
cut_rows -halo_width_x $floorplan(row_halo) -halo_width_y $floorplan(row_halo)

# cell count without buffers
report_cell_count $build/reports/floorplan_cells.txt

write_db $build/3_floorplan.odb
