# ECO stage: the database read back from the spliced DEF

source [file dirname [info script]]/../lib/common.tcl

flow::read_libraries
flow::read_lefs
read_def $flow::build/9_route.spliced.def
flow::read_constraints propagated
flow::set_rc
flow::set_routing_layers

flow::save_stage 9_route
flow::extract 9_route
flow::report_stage 9_route
