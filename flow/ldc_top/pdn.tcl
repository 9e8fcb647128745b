# Power grid of the top level

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal2 straps cross the whole die and are the top's supply pins. The
# ring's TopMetal1 sides tie them together at the west and east edges. In
# the band, Metal4 straps carry the rails up to TopMetal2; over a partition
# its own obstructions stop them, and TopMetal1 stays free for the wires to
# the south partitions.
define_pdn_grid -name core -voltage_domains CORE -pins $block(supply_pin_layer)
add_pdn_ring -grid core -layers [list TopMetal1 $block(supply_pin_layer)] -widths $block(ring_width) \
  -spacings $block(ring_spacing) -core_offsets $block(ring_offset)
add_pdn_stripe -grid core -layer Metal1 -width $block(rail_width) -followpins
add_pdn_stripe -grid core -layer Metal4 -width $block(band_metal4_width) -pitch $block(band_metal4_pitch) \
  -offset $block(band_metal4_offset)
add_pdn_stripe -grid core -layer $block(supply_pin_layer) -width $block(tm2_width) -spacing $block(tm2_spacing) \
  -pitch $block(tm2_pitch) -offset $block(tm2_offset) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers [list Metal4 $block(supply_pin_layer)]
add_pdn_connect -grid core -layers [list TopMetal1 $block(supply_pin_layer)]

# Partitions
# Their TopMetal1 straps are their supply pins; nothing is drawn over them
# but the vias up to the TopMetal2 straps. The band's Metal4 straps keep a
# halo from them, since a strap's via stack at a partition's edge lands on
# TopMetal1 beside the partition's own pins (1.57 um apart where TM1 needs
# 1.64).
define_pdn_grid -name partition -macro -cells $block(partition_master) -voltage_domains CORE \
  -halo $block(partition_pdn_halo)
add_pdn_connect -grid partition -layers [list TopMetal1 $block(supply_pin_layer)]

# Return buffer SRAMs
# Their supply pins run upright on Metal4, so Metal5 straps cross them, and
# TopMetal1 straps take the Metal5 ones up to TopMetal2.
define_pdn_grid -name sram -macro -cells $block(retbuf_master) -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $block(sram_metal5_width) -pitch $block(sram_metal5_pitch) \
  -offset $block(sram_metal5_offset)
add_pdn_stripe -grid sram -layer TopMetal1 -width $block(sram_tm1_width) -pitch $block(sram_tm1_pitch) \
  -offset $block(sram_tm1_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers [list TopMetal1 $block(supply_pin_layer)]

pdngen

# TM2.bR on the grid
source $flow::block_dir/check_tm2.tcl
