# ECO stage: the finished layout and its views. The start's fill cells stay
# where they are, and no cell is added.

source [file dirname [info script]]/../lib/common.tcl
flow::open_stage 9_route propagated

flow::save_stage 10_fill
file mkdir $flow::build/final
write_verilog $flow::build/final/$block(top).v
file copy -force $flow::build/10_fill.def $flow::build/final/$block(top).def

flow::extract 10_fill
flow::report_stage 10_fill
flow::ir_drop 10_fill
