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

# macros, found by master and instance path
foreach macro $floorplan(macros) {
    lassign $macro path master x y orient
    set inst [find_macro $path $master]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $floorplan(row_halo) -halo_width_y $floorplan(row_halo)

# cell count without buffers
report_cell_count $build/reports/floorplan_cells.txt

write_db $build/3_floorplan.odb
