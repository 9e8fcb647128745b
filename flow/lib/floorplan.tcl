# Stage: netlist to floorplan

source [file dirname [info script]]/common.tcl

flow::read_lefs
flow::read_libraries
read_verilog $::env(BLOCK_NETLIST)
link_design $block(top)
flow::read_constraints
flow::set_rc

source $flow::block_dir/floorplan.tcl

flow::report_stage 1_floorplan 0
flow::save_stage 1_floorplan
