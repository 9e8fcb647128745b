# Stage: global placement

source [file dirname [info script]]/common.tcl
flow::open_stage 3_pdn

# Regions of the level, where it has any
if {[file exists $flow::block_dir/regions.tcl]} {
  source $flow::block_dir/regions.tcl
}

global_placement -timing_driven -density $block(place_density)

flow::save_stage 4_gplace
