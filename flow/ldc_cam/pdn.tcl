# Power grid of the camera partition

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the partition's supply pins. They take one strap
# pair per block(top_pitch), which leaves most TopMetal1 tracks to the top.
define_pdn_grid -name core -voltage_domains CORE -pins $block(supply_pin_layer)
add_pdn_stripe -grid core -layer Metal1 -width $block(rail_width) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $block(metal5_width) -pitch $block(metal5_pitch) \
  -offset $block(metal5_offset)
add_pdn_stripe -grid core -layer $block(supply_pin_layer) -width $block(top_width) -pitch $block(top_pitch) \
  -offset $block(top_offset) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $block(metal5_width) -pitch $block(sram_metal5_pitch) \
  -offset $block(sram_metal5_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
