# Stage: fill, and the views that leave the flow

source [file dirname [info script]]/common.tcl
flow::open_stage 9_route propagated

# Fill cells only: decap cells placed here break the kit's Metal1 rule M1.b
filler_placement $tech(fill_cells)
global_connect
check_placement

# Placement regions have served, and OpenROAD's placement check stops on the
# groups of a finished layout (a vector range error), so none leaves the flow
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Saved ahead of extraction, which can drop the router's patches
flow::save_stage 10_fill
file mkdir $flow::build/final
write_verilog $flow::build/final/$block(top).v
file copy -force $flow::build/10_fill.def $flow::build/final/$block(top).def

flow::extract 10_fill
flow::report_stage 10_fill
flow::ir_drop 10_fill
