# Stage: power grid

source [file dirname [info script]]/common.tcl
flow::open_stage 2_scan

source $flow::block_dir/pdn.tcl

flow::save_stage 3_pdn
