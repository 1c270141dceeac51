# kit
set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(sram) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit(tech_lef) $kit(platform)/lef/sg13g2_tech.lef
set kit(lefs) [list $kit(platform)/lef/sg13g2_stdcell.lef $kit(platform)/lef/sg13g2_io.lef $kit(platform)/lef/bondpad_70x70.lef $kit(sram)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $kit(sram)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set kit(slow_libs) [list $kit(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit(platform)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $kit(sram)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $kit(sram)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set kit(stdcell_slow_lib) $kit(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit(rc_script) $kit(platform)/setRC.tcl
set kit(site) CoreSite
# Runs repeat exactly only at one thread count; 12 of the machine's 15 cores leave room for a
# sign-off group beside a run.
set kit(threads) 12

# the platform bars the clock-gate cells and the double-drive reset flop; the pads must never serve as logic
set kit(dont_use) {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# constraints by mode, read in order
set sdc(func) {constraints/lanesboro_func.sdc constraints/lanesboro_at_speed.sdc constraints/lanesboro_common.sdc}
set sdc(bist) {constraints/lanesboro_bist.sdc constraints/lanesboro_at_speed.sdc constraints/lanesboro_common.sdc}
set sdc(shift) {constraints/lanesboro_shift.sdc constraints/lanesboro_common.sdc}

# synthesis
set synth(top) lanesboro
set synth(period_ps) 8547
set synth(abc_script) flow/abc.script
set synth(driver_cell) sg13g2_buf_4
set synth(load_ff) 6.0
set synth(tie_high) {sg13g2_tiehi L_HI}
set synth(tie_low) {sg13g2_tielo L_LO}
set synth(buffer) {sg13g2_buf_1 A X}

# floorplan: die and core box in um, the core box on the site and row grid
set floorplan(die) {0 0 2496 2496}
set floorplan(core) {360 359.1 2136.0 2135.7}
set floorplan(empty_corner_fraction) {0.35 0.40}
set floorplan(row_halo) 5.0
set floorplan(min_channel) 80.0

# pad ring: the row 140 um inside the die edge (70 um bond pad, 70 um to the seal ring)
set floorplan(pad_offset) 140
set floorplan(pad_height) 180
set floorplan(bond_pad) bondpad_70x70
set floorplan(bond_offset) {5.0 -70.0}
set floorplan(pad_fill) {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# pads by side, north and south from west to east, east and west from south to north
set floorplan(pads_north) {u_pad_iovdd_north u_pad_vdd_north u_pad_vss_north u_pad_iovss_north u_pad_band_a_ctl_load u_pad_band_a_ctl_data u_pad_band_a_ctl_clk u_pad_band_a_sample_clk u_pad_band_a_sample_iq u_pad_band_a_sample_11 u_pad_band_a_sample_10 u_pad_band_a_sample_9 u_pad_band_a_sample_8 u_pad_band_a_sample_7 u_pad_band_a_sample_6 u_pad_band_a_sample_5 u_pad_band_a_sample_4 u_pad_band_a_sample_3 u_pad_band_a_sample_2 u_pad_band_a_sample_1 u_pad_band_a_sample_0}
set floorplan(pads_east) {u_pad_iovss_east u_pad_vss_east u_pad_vdd_east u_pad_iovdd_east u_pad_band_b_ctl_load u_pad_band_b_ctl_data u_pad_band_b_ctl_clk u_pad_band_b_sample_clk u_pad_band_b_sample_iq u_pad_band_b_sample_11 u_pad_band_b_sample_10 u_pad_band_b_sample_9 u_pad_band_b_sample_8 u_pad_band_b_sample_7 u_pad_band_b_sample_6 u_pad_band_b_sample_5 u_pad_band_b_sample_4 u_pad_band_b_sample_3 u_pad_band_b_sample_2 u_pad_band_b_sample_1 u_pad_band_b_sample_0}
set floorplan(pads_west) {u_pad_vdd_west_0 u_pad_vss_west_0 u_pad_iovdd_west u_pad_host_tx_valid u_pad_host_tx_data_3 u_pad_host_tx_data_2 u_pad_host_tx_data_1 u_pad_host_tx_data_0 u_pad_host_tx_clk u_pad_host_rx_ready u_pad_vdd_west_1 u_pad_vss_west_1 u_pad_host_rx_clk u_pad_host_rx_valid u_pad_host_rx_data_3 u_pad_host_rx_data_2 u_pad_host_rx_data_1 u_pad_host_rx_data_0 u_pad_iovss_west}
set floorplan(pads_south) {u_pad_iovdd_south_0 u_pad_vdd_south_0 u_pad_vss_south_0 u_pad_rst_n u_pad_scan_mode u_pad_scan_enable u_pad_iovss_south_0 u_pad_clk u_pad_iovdd_south_1 u_pad_bist_enable u_pad_bist_done u_pad_bist_fail u_pad_vdd_south_1 u_pad_vss_south_1 u_pad_iovss_south_1}

# Macros by instance path and master, each with the slot that sets its position and its orientation.
# The positions follow from the core box, the empty corner and the channels below, and are moved
# onto the site and row grid. The working banks stand in two rows around the engine at the inside
# corner, the lower row mirrored so that both rows face their pins into the channel between them.
# The upper row's second bank stands in the east arm, above band B's capture memory: every wire
# between the north arm and the rest crosses the upper row, and with both banks west of the corner
# global routing overflowed there.
set floorplan(macro_channel) 80.0
set floorplan(bank_row_gap) 338.0
set floorplan(corner_clearance) 9.0
set floorplan(west_column) 110.88
set floorplan(macros) {
    {u_core.u_cond_a.u_capture.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist north_capture R0}
    {u_core.u_engine.u_work0.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist upper_west R0}
    {u_core.u_engine.u_work1.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist upper_east R0}
    {u_core.u_engine.u_work2.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist lower_west MX}
    {u_core.u_engine.u_work3.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist lower_middle MX}
    {u_core.u_cond_b.u_capture.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist lower_east MX}
    {u_core.u_engine.u_sine_twiddle.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist west_low R90}
    {u_core.u_engine.u_sine_chirp.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist west_high R90}
    {u_core.u_host.u_packet_buffer.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist north_west R0}
}

# tracks on the cells' grid, which the platform's tracks miss
set floorplan(tracks) {
    {Metal1 0.48 0.42} {Metal2 0.48 0.42} {Metal3 0.48 0.42} {Metal4 0.48 0.42} {Metal5 0.48 0.42}
    {TopMetal1 2.28 2.28} {TopMetal2 4.0 4.0}
}

# Power grid. The two 10 um rings stand 5 um apart, since a TopMetal2 line wider than 5 um needs 5 um
# of space over a parallel run of more than 50 um (the kit's TM2.bR). With their offset they take
# 29.5 um of the 40 um between the core box and the pads; straps repeat every 20 rows.
set pdn(ring_width) 10.0
set pdn(ring_spacing) 5.0
set pdn(ring_core_offset) 4.5
set pdn(rail_width) 0.44
set pdn(strap_width) 3.0
set pdn(strap_pitch) 75.6
set pdn(strap_offset) 13.6

# scan
set scan(max_chains) 8

# scan chains, stitched after placement
# Chains by index: scan-in pad, scan-out pad and the pad of the clock that shifts them. Each chain
# runs from the core net of its scan-in pad to the scan-mode multiplexer ahead of its scan-out pad.
set stitch(chains) {
    {0 u_pad_band_a_sample_0 u_pad_band_a_ctl_data u_pad_clk}
    {1 u_pad_band_a_sample_1 u_pad_band_a_ctl_load u_pad_clk}
    {2 u_pad_band_a_sample_2 u_pad_band_b_ctl_data u_pad_clk}
    {3 u_pad_band_b_sample_0 u_pad_band_b_ctl_load u_pad_clk}
    {4 u_pad_band_b_sample_1 u_pad_bist_done u_pad_clk}
    {5 u_pad_band_b_sample_2 u_pad_bist_fail u_pad_clk}
    {6 u_pad_host_rx_data_1 u_pad_host_tx_data_1 u_pad_clk}
    {7 u_pad_host_rx_data_0 u_pad_host_tx_data_0 u_pad_host_rx_clk}
}
set stitch(enable_pad) u_pad_scan_enable
set stitch(enable_port) scan_enable
set stitch(held_ports) {scan_mode bist_enable}
set stitch(tie_fanout) 8
# tie cells merge within this reach (um, Manhattan between the ties beside their inputs)
set stitch(tie_reach) 30.0

# Flops are ordered along horizontal bands of this height, east and west in turn; about the
# square root of twice the core area per flop keeps the links short.
set stitch(band_height) 30.0

# signals route on Metal2 to Metal5, Metal1 serving the cells' pins
set route(signal_layers) {Metal2 Metal5}

# Wire parasitics ahead of extraction, in kilohm and picofarad per um, at nominal. The values are
# fitted to the extraction of a routed database (17,833 nets of 20 um and more, scripts/calibrate_rc.py);
# the platform's Metal5 capacitance was 2.4 times low, which left long nets 25 to 30% light. The
# capacitance is scaled by corner as the extraction is.
set route(layer_rc) {
    Metal1 6.86452e-04 1.14470e-04
    Metal2 4.38823e-04 1.52159e-04
    Metal3 4.40498e-04 1.52528e-04
    Metal4 4.33647e-04 1.53965e-04
    Metal5 4.40263e-04 1.80477e-04
}
set route(via_resistance) {Via1 2.01e-2 Via2 2.01e-2 Via3 2.01e-2 Via4 2.01e-2 TopVia1 0.4e-3 TopVia2 0.22e-3}
set route(wire_rc) {1.29812e-03 1.61940e-04}
set route(clock_wire_rc) {1.29812e-03 1.61940e-04}
set route(capacitance_scale) {slow 1.12 typ 1.0 fast 0.88}

# Repair never buffers with a size-1 buffer: on the long reset and BIST nets those drove 0.2 to
# 0.3 pF of routed wire at 1.5 to 2 ns a stage.
set route(dont_use) {sg13g2_buf_1}

# Clock tree. The trunk leaves the clk pad, runs along the core's south edge to the channel between
# the two lower working banks west of the corner, north through it, and ends at the distribution
# point in the middle of the channel between the bank rows, beside the inside corner. From there
# branches of equal buffer count reach a tap in each arm and in the body, and the tree builder
# spreads each tap to its registers.
set clock(root_pad) u_pad_clk
set clock(trunk_channel) {u_core.u_engine.u_work2.u_sram u_core.u_engine.u_work3.u_sram}
set clock(trunk_rise) 21.0
set clock(trunk_cell) sg13g2_buf_16
set clock(branch_cell) sg13g2_buf_16
set clock(buffer_distance) 150.0
set clock(host_pad) u_pad_host_rx_clk
set clock(tree_cells) {sg13g2_buf_4 sg13g2_buf_8}
set clock(root_cell) sg13g2_buf_8
set clock(cluster_size) 8
set clock(cluster_diameter) 60
set clock(tree_buffer_distance) 100
set clock(end_share) 0.05
set clock(relocate_distance) 50.0
set clock(max_wire_length) 300.0

# the core reset's tree, built in the same stage
set clock(reset_net) u_core.core_rst_n
set clock(reset_cell) sg13g2_buf_8
set clock(reset_buffer_distance) 200.0

# Timing repair after the tree, one mode and corner a session, in this order. Hold repair at the fast
# corner cannot see setup at the slow one, so the last session repairs setup in func again.
set repair(steps) {func-slow func-fast bist-slow bist-fast shift-slow shift-fast func-slow}
set repair(setup_margin) 0.0
# Shift hold at the scan inputs counts from the clock pin, ahead of the whole tree, and its delay
# cells lost 0.14 ns to the routed wires, so shift keeps a wider margin.
set repair(hold_margin) {func 0.05 bist 0.05 shift 0.15}
set repair(max_hold_buffer_pct) 5
# The ports' hold read 0.43 ns worse after routing than at placement (band_b_sample[1] in shift at
# the fast corner), so the pads' delay cells take a wider margin; every port has half a period of
# setup slack or more.
set repair(pad_hold_margin) 0.5
set repair(pad_delay_cell) sg13g2_dlygate4sd3_1
set repair(max_pad_delay_cells) 6
# A buffer on a link across the empty corner starts far from any row, beyond the legalizer's
# default reach of 500 sites and 100 rows.
set repair(max_displacement) {1500 200}

# Global routing on Metal1 to Metal5. Less of the lower layers is offered to the router, which
# keeps detailed routing out of crowded Metal2; Metal1 is mostly the cells' pins and rails.
set groute(signal_layers) {Metal1 Metal5}
set groute(clock_layers) {Metal2 Metal5}
set groute(adjustments) {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set groute(congestion_iterations) 100
# The estimate from the global routes matches the extraction in total but not path by path
# (0.4 ns either way on single endpoints), so repair here keeps a margin.
set groute(setup_margin) 0.2
set groute(hold_margin) 0.05

# antenna repair after global routing, with a margin on the technology's ratios
set antenna(diode) sg13g2_antennanp
set antenna(iterations) 5
set antenna(ratio_margin) 10

# Decap in every row gap that takes one, placed before detailed routing. The filler placer must
# close every gap, so the gaps too narrow for a decap take plain fill cells in the same pass.
set decap(cells) {sg13g2_decap_8 sg13g2_decap_4}
set decap(fill_cells) {sg13g2_fill_2 sg13g2_fill_1}

# detailed routing
set droute(layers) {Metal1 Metal5}
set droute(macro_keepout) 0.42

# ECO on the routed database, timed with extracted parasitics; the capacitance is scaled by corner
# as the kit's other extraction sets spread about the nominal rules
set eco(rcx_rules) $kit(platform)/IHP_rcx_patterns.rules
set eco(capacitance_scale) {slow 1.12 fast 0.88}
# Setup rounds repair to eco(setup_margin) and repeat while setup is short of eco(setup_target):
# the estimate of the nets that a round changes misses their routed detours (run r7: +0.151 ns
# estimated, -0.147 ns extracted).
set eco(setup_margin) 0.3
set eco(setup_target) 0.2
set eco(setup_rounds) 3
# the spare round stops rather than add more groups than a local gap in the grid can need
set spare_round(max_groups) 6
# The pad round: a buffer of this cell, this far inside the core's edge beside each input pad whose
# core-side output is over its Liberty limits (flow/eco_pads.tcl)
set pad_round(buffer) sg13g2_buf_16
set pad_round(inset) 5.0
# The measured diode round (flow/eco_sram_diodes.tcl), the last: a diode beside each SRAM input
# whose cumulative ratio in the per-layer reading of the round's input (scripts/sram_pin_ratios.py)
# is over this figure, 10% below the kit's limit of 200 as in the router's antenna repair
# (antenna(ratio_margin)). The reading gave run r14's two pins over the limit at 217.9 and 201.1,
# where the stricter copy of the kit's deck gave 218.0 and 201.2.
set sram_diode(ratio) 180
# SRAM inputs that the same round gives a buffer of this cell ahead of them (flow/eco_sram_diodes.tcl
# gives the reason): the twiddle table's A_BIST_ADDR[6], with 7.6 ns of setup slack at the slow
# corner; the next endpoint's hold stood at +0.0518 ns in every mode
set sram_diode(hold_pins) {u_core.u_engine.u_sine_twiddle.u_sram/A_BIST_ADDR[6]}
set sram_diode(hold_buffer) sg13g2_buf_2
# and repairs setup up to the round's input worst slack plus this (ns)
set sram_diode(setup_margin) 0.005
set eco(max_slew) 2.0
set eco(hold_margin) 0.03
# The electrical round: a net gets a buffer where its extracted slew is over eco(max_slew), or its
# capacitance over the Liberty limit (the flow's extraction read the one miss of run r6 as
# sign-off's did, 65.8 fF against 64), or a clock pin is over eco(clock_slew) at the slow
# corner. Clock slews at slow were 1.35 to 1.77 times those at typical in run r6, so 0.18 ns at
# slow is at most 133 ps at typical, against the 150 ps limit there.
set eco(clock_slew) 0.18
set eco(electrical_buffer) sg13g2_buf_4
set eco(clock_buffer) sg13g2_buf_8
set eco(antenna_rounds) 3
# The ECO's diode round (flow/eco_diodes.tcl): SRAM inputs that take a diode, address and control
# (the SRAM's own wiring on them takes 15 to 70 of the ratio in its LEF), not data, bit mask,
# clock or A_DLY; and the distance from the SRAM's edge where a diode goes before legalisation,
# past the rows' halo
set macro_diode(pins) {^A_(BIST_)?(ADDR\[[0-9]+\]|MEN|WEN|REN|EN)$}
set macro_diode(step) 5.5
# Metal2 is kept out of the halo in front of those pins, from 2.0 um beyond the SRAM's edge to the
# rows: a route then leaves each pin upward at once, and the pin's Metal2 stays inside the
# stricter deck's budget. The SRAM's own Metal2 takes 16 to 71 of the ratio of 200 on these pins,
# which leaves 26 to 37 um2 outside (scripts/sram_antenna.py); the deck's ratio of 200.5 on
# A_BIST_ADDR[6] of the twiddle table in run r9 puts about 29 um2 of Metal2 past that pin.
set macro_diode(keepout) {2.0 4.8}

# The ECO's port clock round (flow/eco_port_clock.tcl): the data ports whose registers must stand
# within the limit of their mean clock arrival at the slow corner (3% of the period or 0.5 ns with
# macros, whichever is larger), the aim 0.1 ns inside it, and the distance past the mean at which
# a register takes an earlier clock net, of at most the kit's fanout
set port_clock(ports) {band_a_sample* band_b_sample* band_a_ctl_* band_b_ctl_* bist_done bist_fail}
set port_clock(limit) 0.5
set port_clock(margin) 0.1
set port_clock(window) 0.2
set port_clock(max_fanout) 8

# GDS from the kit's layer map and cell layouts; the SRAMs' bit-cell wrappers are empty by design
set gds(tech) $kit(platform)/sg13g2.lyt
set gds(map) $kit(platform)/sg13g2.map
set gds(cells) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds $kit(platform)/gds/bondpad_70x70.gds \
    $kit(sram)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $kit(sram)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds]
set gds(allow_empty) {RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

# Corners for repair after the clock tree: setup at slow, hold at slow and fast. The SRAMs have no
# -40 C view, so their -55 C one stands in at the fast corner.
set corners(names) {slow fast}
set corners(slow) $kit(slow_libs)
set corners(fast) [list $kit(platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit(platform)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit(sram)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $kit(sram)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]

# Placement. The upper bound on utilization over the L leaves room above the final 52% for the
# clock tree, timing repair and decap.
set place(density) 0.60
set place(max_utilization_pct) 70
set place(setup_margin) 0.0

# Spare groups: one tie cell serves at most seven inputs, below the kit's fanout limit of eight.
# A 170 um grid gives about 1.7% of cell area in spares and leaves every cell within 150 um of a
# group; at 150 um the spares took 2.2%, which the utilization target no longer allows.
set spares(pitch) 170.0
set spares(min_area_pct) 1.5
set spares(max_distance) 150.0
set spares(cover_distance) 130.0
set spares(row_sample) 30.0
set spares(cells) {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_dfrbp_1 sg13g2_buf_1}
set spares(tie) sg13g2_tielo
set spares(tie_fanout) 7
set spares(clock_port) clk
set spares(clock_pin) CLK

# metal ECO on release 1.1: a net that a patch cell joins stays at or below the kit's fanout limit
set patch(max_fanout) 8
