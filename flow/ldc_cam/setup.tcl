# Settings of the camera partition

set block(top) ldc_cam
set block(macros) {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set block(bank_master) RM_IHPSG13_1P_256x48_c2_bm_bist
set block(mesh_master) RM_IHPSG13_1P_256x32_c2_bm_bist

# Outline
# The die is fixed at the outline derived from the frozen netlist at the
# target utilization and aspect ratio (plan, Floorplan), so that a later
# netlist or flow change cannot move the partition's pins under the top.
# The floorplan stage and check report the utilization against the target.
set block(die_size) {1379.52 986.58}
set block(core_margin) 2.4
set block(target_util) 62.0
set block(aspect_ratio) 1.4
set block(util_tolerance) 4.0
set block(bank_halo) 10.0
set block(min_opening) 130.0
set block(channel_height) 283.5
set block(mesh_gap) 30.24
set block(opening_density) 20

# Pins on the north edge, west to east. Groups anchored at the opening are
# centred on it, since fill data and tile requests go straight down to the
# lanes; the pixel stream leaves at the east end.
set block(pin_layer) Metal4
set block(pin_size) {0.2 0.72}
set block(pin_pitch_tracks) 4
set block(pin_edge_gap) 20.0
set block(pin_group_gap) 9.6
set block(opening_pin_offset) 52
set block(pin_groups) {
  {west {cam_id* creg_valid creg_mesh creg_addr* creg_data* mesh_free*}}
  {west {stat_busy stat_done stat_err* stat_row_w16*}}
  {west {test_mode scan_en scan_in*}}
  {opening {core_rst_n core_clk}}
  {opening {fill_valid fill_last fill_data* fill_credit}}
  {opening {treq_valid treq_ready treq_x* treq_y* treq_w* treq_h*}}
  {opening {scan_out*}}
  {east {pix_ready pix_valid pix_sof pix_eot pix_data*}}
}

# Routing
set block(supply_pin_layer) TopMetal1
set block(signal_layers) {Metal1 Metal5}
set block(clock_layers) {Metal2 Metal5}
set block(grt_adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Power grid
# The partition's share of the static drop is 2.0% a rail, at the slow corner's supply
set block(supply_voltage) 1.08
set block(ir_drop_pct) 2.0
set block(rail_width) 0.44
set block(metal5_width) 2.2
set block(metal5_pitch) 37.8
# Half a row off the rails, so the rail-to-TopMetal1 via stacks pass beside the straps
set block(metal5_offset) 17.01
set block(top_width) 3.28
set block(top_pitch) 65.6
set block(top_offset) 16.4
set block(sram_metal5_pitch) 15.12
set block(sram_metal5_offset) 3.0

# Placement
set block(place_density) 0.68

# Scan
set block(scan_enable) scan_en
set block(scan_in) scan_in
set block(scan_out) scan_out
set block(scan_chains) 8
set block(scan_exclude) {}
set block(sync_patterns) {*sync* *meta*}

# Spare cells (plan, Spare cells)
# One module: the gates of a metal-only fix in a decoder, compare or state
# machine, a 2:1 choice on two bits, a buffer for a long net and two reset
# scan flops of the domain.
# block(spare_modules) modules are shared out over the regions by register
# count and placed at the centres of the registers' clusters (lanes, arbiter, bank output registers and tap selection in the channel, the plan and control logic north of the upper strip).
set block(spare_module) {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 2
  sg13g2_xor2_1 1
  sg13g2_buf_8 1
  sg13g2_sdfrbpq_1 2
}
set block(spare_modules) 32
set block(spare_modules_max) 44
set block(spare_min_registers) 50
set block(spare_tie_fanout) 8
set block(spare_distance) 250.0
set block(spare_distance_margin) 20.0
set block(spare_budget) 1.0

# Clock tree
# No repeater distance is given. With 100 um the tree of a development netlist
# came out 17 levels and 2.4 ns deep, and 6 levels and 1.0 ns without one.
set block(cts_cluster_size) 8
set block(cts_cluster_diameter) 100
set block(cts_max_skew) 0.15

# SRAM clocks ahead of the registers that capture their read data, in ns at
# the slow corner, each from its read and write budgets on the flow's reading
# at 5.88 ns (plan, SRAM clock advance). The functional constraints give each
# clock pin this advance as a negative latency until the tree is built.
set block(sram_clock_aims) {
  u_bank0.u_macro 0.70
  u_bank1.u_macro 0.70
  u_bank2.u_macro 0.70
  u_bank3.u_macro 0.70
  u_mesh.u_mesh_ram.u_macro 0.70
}
set block(sram_clock_buffers) {sg13g2_buf_4 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
set block(sram_clock_buffer_delay) 0.20
set block(sram_clock_wire_delay) 0.0001
set block(sram_clock_reach) 900.0
set block(sram_clock_near) 150.0
set block(sram_clock_tries) 24
set block(sram_clock_tolerance) 0.01
set block(sram_clock_trim_masters) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block(sram_clock_routed_tolerance) 0.02
set block(sram_clock_trim_leads) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# Net delays at the RC corners: 0.95 x 0.88 early, 1.05 x 1.12 late. The
# margin check and sign-off time the slow corner on maximum RC, and the
# routed repair worked on the nominal extraction, so the partition ended
# 0.04 ns short there.
set block(corner_net_derate) {0.836 1.176}

# Before the tree the clocks are ideal, and the derates' 5% each way on the
# tree's unshared branches, the SRAMs' early branches included, are missing
# from every register path. The functional constraints add this allowance to
# the setup uncertainty until the tree is built. Endpoints that no repair
# touched between placement and the tree lost 0.18 to 0.22 ns there (mean by
# class, with 0.10 ns already allowed), so it is 0.20 ns.
set block(pre_tree_skew) 0.20

# Setup margins after the tree, on top of the kit's. With the kit's 0.05
# and 0 ns the extracted WNS ended at +0.001 ns at maximum RC, on a gated
# stepper path that the later repairs had sized down to their margin.
set block(setup_margin,grt) 0.10
set block(setup_margin,route) 0.10
# The routed repair reads the nominal extraction, so the route stage then
# sizes cells on paths short of this figure at maximum RC (route_size.tcl)
set block(route_size_margin) 0.10

# Margins in ns, on top of the kit's where larger
set block(hold_margin) 0.10
# Hold repairs aim 0.04 ns above the margin, so that sign-off and flat chip
# timing keep it: at the SRAM input pins sign-off's extraction read 9 ps
# less than the flow, and flat timing, with the top's tree ahead of the
# clock pin, 0.02 ns less than the partition's own
set block(hold_repair_allowance) 0.04
