# Stage: global placement

source [file dirname [info script]]/common.tcl
flow::open_stage 3_pdn

global_placement -timing_driven -density $block(place_density)

flow::save_stage 4_gplace
