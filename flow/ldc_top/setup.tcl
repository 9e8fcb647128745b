# Settings of the top level

set block(top) ldc_top
# The partition's views sit in the top's macro folder (tech.tcl)
set block(macros) {RM_IHPSG13_1P_256x64_c2_bm_bist ldc_cam}
set block(retbuf_master) RM_IHPSG13_1P_256x64_c2_bm_bist

# Camera partition, hardened once and placed four times
set block(partition_master) ldc_cam
set block(partition_pattern) u_cam*

# Outline
# The partitions stand two by two under a band that holds the top's own
# logic. Channels are 42 sites wide and 48 Metal5 tracks high, so every
# partition origin stays on the site grid. The band's height follows from the
# netlist at the target utilization (floorplan.tcl). The core margin holds
# the supply ring.
set block(channel) 20.16
# The die is fixed at the outline that this derivation gave for the frozen
# netlist (plan, Floorplan): the floorplan stage checks the partitions and
# channels against it and reports the band's utilization.
set block(die_size) {2819.52 2328.48}
set block(core_margin) {14.4 15.12}
set block(target_util) 64.0
set block(util_tolerance) 4.0

# Return buffer SRAMs along the north edge, either side of the AXI pins
set block(retbuf_west) *retbuf_lo*
set block(retbuf_east) *retbuf_hi*
set block(retbuf_clearance) 20.16
set block(retbuf_halo) 10.0
# Region of each SRAM capture register below its DOUT pin
set block(capture_width) 40.0
set block(capture_depth) 30.24
# Region of each output slice beside its pins on the east edge, half the gap
# between pin groups above and below
set block(slice_depth) 160.0
set block(slice_pin_margin) 4.8
# Fanout tree of each pixel ready input: the input buffer and one level of
# buffers, at most this many loads on each. Repairs do not size them, so
# they start at the size that setup repair gave most of them in release 1.8.
set block(ready_leaves) 8
set block(ready_buffer) sg13g2_buf_8
# Driver of each pixel output pin, which repairs do not size
set block(output_buffer) sg13g2_buf_4

# Pins
# North edge: AXI, read data low half by the west SRAM and high half by the
# east one. West edge, north to south: clocks, resets, test, configuration,
# then the scan ports. East edge: one group a camera, camera 0 northmost.
set block(north_pitch_tracks) 4
set block(side_pitch_tracks) 3
set block(pin_group_gap) 9.6
set block(north_pin_layer) Metal4
set block(side_pin_layer) Metal3
set block(north_pins) {
  axi_rdata[0:63]
  axi_rid* axi_rresp* axi_rlast axi_rvalid axi_rready
  axi_arvalid axi_arready axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arlock axi_arcache* axi_arprot* axi_arqos*
  axi_rdata[64:127]
}
set block(west_pin_groups) {
  {core_clk cfg_clk core_rst_n cfg_rst_n test_mode scan_en}
  {cfgi_valid cfgi_ready cfgi_data*}
  {cfgo_valid cfgo_ready cfgo_irq cfgo_data*}
  {scan_in* scan_out*}
}
set block(east_pin_groups) {
  {pix0_valid pix0_ready pix0_sof pix0_eot pix0_data[0:23]}
  {pix1_valid pix1_ready pix1_sof pix1_eot pix1_data[0:23]}
  {pix2_valid pix2_ready pix2_sof pix2_eot pix2_data[0:23]}
  {pix3_valid pix3_ready pix3_sof pix3_eot pix3_data[0:23]}
}

# Routing
# The south partitions' signals cross the north partitions on TopMetal1.
set block(supply_pin_layer) TopMetal2
set block(signal_layers) {Metal1 TopMetal1}
set block(clock_layers) {Metal2 TopMetal1}
set block(grt_adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# The top is placed on ideal clocks, while each partition's registers see a
# tree of their own (2.27 to 2.43 ns at the slow corner), so placement reads
# the top's slack further ahead of the extraction than the partition's. The
# global route then read 0.39 ns worse than the tree on the partitions' long
# output nets, so the tree stage repairs with the same margin to reach it.
# The ports' hold repair against the chip's reference puts delay on the
# pixel ready inputs, which placement cannot foresee. With 0.15 ns of extra
# input hold the extraction read 0.353 and 0.401 ns under the placement's
# estimate, and 0.235 ns with the 0.08 ns now used, so placement keeps 0.40 ns.
set block(setup_margin,place) 0.40
set block(setup_margin,cts) 0.30

# Power grid
# The top's share of the static drop is 1.0% a rail, at the slow corner's
# supply. TopMetal2 straps wider than 5 um must keep 5 um apart over a
# parallel run of more than 50 um (TM2.bR): each pair is 10 um + 5 um + 10 um,
# and the pairs repeat every 75 um, which also gives the layer 26.7% density.
# The ring stays at 4 um, under the rule's width.
set block(supply_voltage) 1.08
set block(ir_drop_pct) 1.0
set block(ring_width) 4.0
set block(ring_spacing) 2.0
set block(ring_offset) 1.0
set block(rail_width) 0.44
set block(partition_pdn_halo) 2.0
set block(band_metal4_width) 1.6
set block(band_metal4_pitch) 50.4
set block(band_metal4_offset) 10.0
set block(tm2_width) 10.0
set block(tm2_spacing) 5.0
set block(tm2_pitch) 75.0
set block(tm2_offset) 20.0
set block(sram_metal5_width) 2.2
set block(sram_metal5_pitch) 15.12
set block(sram_metal5_offset) 3.0
set block(sram_tm1_width) 3.28
set block(sram_tm1_pitch) 65.6
set block(sram_tm1_offset) 16.4

# Placement
set block(place_density) 0.70

# Scan
# Largest clock class first, so chains 0 to 6 are on core_clk and chain 7 on
# cfg_clk, as the constraints expect.
set block(scan_enable) scan_en
set block(scan_in) scan_in
set block(scan_out) scan_out
set block(scan_chains) 8
set block(scan_exclude) {}
set block(sync_patterns) {*sync* *meta*}

# Spare cells (plan, Spare cells)
# One module: the gates of a metal-only fix in a decoder, compare or state
# machine, a 2:1 choice on two bits, a buffer for a long net and two reset
# scan flops of the domain, and an open antenna diode for a fix that taps a partition output.
# block(spare_modules) modules are shared out over the regions by register
# count and placed at the centres of the registers' clusters (return buffer, fill distribution, fetch engine, configuration decoder and output slices).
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
  sg13g2_antennanp 1
}
set block(spare_modules) 16
set block(spare_modules_max) 20
set block(spare_min_registers) 50
set block(spare_tie_fanout) 8
set block(spare_distance) 250.0
set block(spare_distance_margin) 20.0
set block(spare_budget) 0.9

# Clock tree
set block(cts_cluster_size) 8
set block(cts_cluster_diameter) 200
set block(cts_max_skew) 0.15

# SRAM clocks ahead of the registers that capture their read data, in ns at
# the slow corner, each from its read and write budgets on the flow's reading
# at 5.88 ns (plan, SRAM clock advance). The functional constraints give each
# clock pin this advance as a negative latency until the tree is built.
set block(sram_clock_aims) {
  u_retbuf.u_retbuf_lo.u_macro 0.50
  u_retbuf.u_retbuf_hi.u_macro 0.50
}
set block(sram_clock_buffers) {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8}
set block(sram_clock_buffer_delay) 0.20
set block(sram_clock_wire_delay) 0.0001
set block(sram_clock_reach) 500.0
set block(sram_clock_near) 150.0
set block(sram_clock_tries) 12
set block(sram_clock_tolerance) 0.01
set block(sram_clock_trim_masters) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block(sram_clock_routed_tolerance) 0.02
set block(sram_clock_trim_leads) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
# The tree builder balances the band against each partition's tree inside
# only roughly, and can leave the partitions' mean register a tenth of a ns
# or more before the band's. Buffers at the driver of each partition's clock
# net bring the two together (eco.tcl), late at the slow corner. The
# partition's view gives its registers' mean latency late already; adding
# 5% to the tree to its latest sink had read the partitions 0.18 ns later
# than flat timing found them after routing.
set block(partition_clock_buffer) sg13g2_buf_16
set block(partition_clock_step) 0.10
set block(partition_clock_buffers) 4
# The partitions' registers are left up to this much before the band's at
# the slow corner. Flat timing takes the pixel ports' reference from the
# chip's mean register, so earlier partitions move it earlier: the ready
# inputs, whose windows are the narrowest, gain that in setup and lose a
# third of it in hold, and the outputs, with windows twice as wide, the
# reverse. Balanced to the band's mean, flat timing read the ready inputs
# 0.14 ns lower in setup than the top; 0.18 ns early, as the tree leaves
# them, it read them 0.15 ns higher and 0.04 ns lower in hold. With the
# offset at 0.15 ns the top took three partition clock buffers and its
# first detailed route did not converge (86 to 160 violations for ten
# passes).
set block(partition_clock_offset) -0.10
# The same for each output slice's clock leaves
set block(slice_clock_buffer) sg13g2_buf_4
set block(slice_clock_step) 0.10
set block(slice_clock_buffers) 4
# Clocking the slices later than the band's mean trades the ready inputs'
# setup against their hold, and the flow then spends it on hold buffers, so
# they are clocked at the mean
set block(slice_clock_offset) 0.0

# Net delays at the RC corners: 0.95 x 0.88 early, 1.05 x 1.12 late
set block(corner_net_derate) {0.836 1.176}

# Margins in ns, on top of the kit's where larger
set block(hold_margin) 0.10
# Hold repairs aim 0.02 ns above the margin, so that sign-off keeps it: at
# the SRAM input pins sign-off's extraction read 9 ps less than the flow
set block(hold_repair_allowance) 0.02
# Hold repair keeps setup slack down to this figure. Release 1.5 kept 0.25
# ns, since hold buffers on the pixel ready's shared trunk cost the skid
# registers' long paths. The ready's tree is now left to itself, and at 5.88
# ns the ready paths read below zero at the routing stage's estimate, so any
# setup margin left their hold unrepaired (0.05 to 0.09 ns in flat timing).
# Hold is met first, down to 0.20 ns below zero at that estimate, which reads
# about 0.2 ns under the extraction there. At 0.30 ns the tree stage's WNS
# sat on these paths 0.34 ns under the extraction, outside the stage's 0.30
# ns margin; with no floor at all the ready paths took 0.6 ns of hold delay
# and missed setup at 6.45 ns.
set block(hold_setup_margin) -0.20
# Hold buffers trimmed after routing from late paths whose hold has room
# (route_trim.tcl). The trim reads hold at minimum RC, as sign-off and flat
# timing do, so it keeps 0.01 ns over the flow's 0.10 ns rather than the
# 0.02 ns that the repairs add for the SRAM pins.
set block(trim_setup) 0.10
set block(trim_hold_margin) 0.11
# The pixel outputs and the slice registers are judged for flat timing too,
# which read them 0.35 ns lower in setup and 0.04 ns lower in hold than the
# top on one layout. They keep flat timing's 0.10 ns of hold and 0.04 ns
# more while their setup allows, and go down to the flow's 0.10 ns where the
# setup that sign-off (slice registers) or flat timing (outputs) judges is
# short.
set block(trim_port_pattern) pix*
set block(trim_port_setup) 0.45
set block(trim_ready_hold_margin) 0.14
set block(trim_port_hold_margin) 0.14
set block(trim_port_flat_setup) 0.35
# Slice registers short of the kept hold get sg13g2_buf_1 at their D pin, 0.04
# ns a buffer at the fast corner and 0.12 ns at the slow one, where setup
# keeps 0.03 ns
set block(trim_add_endpoints) {^g_slice\[[0-3]\]\.u_slice\.}
set block(trim_cell_fast) 0.04
set block(trim_hold_cell) sg13g2_buf_1
# A hold cell that an end cannot lose whole is tried as each faster cell of
# this list, the fastest first, a pixel output buffer that hold repair made
# a delay cell as each of the second list, and a slice register that still
# misses setup as the larger register
set block(trim_delay_cells) {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set block(trim_port_cells) {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set block(trim_register_sizes) {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set block(trim_cell_slow) 0.12
set block(trim_add_setup) 0.03
set block(trim_rounds) 3
