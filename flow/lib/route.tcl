# Stage: detailed route

source [file dirname [info script]]/common.tcl
flow::open_stage 8_grt propagated

set drc_report $flow::reports/9_route.drc.rpt
detailed_route -output_drc $drc_report

# Repair on the extracted routes, where the layout tool offers one; it keeps
# the router's report of violations up to date
flow::hook routed $drc_report

# SRAM clock advance on the extracted routes
if {[info exists block(sram_clock_aims)]} {
  source [file dirname [info script]]/sram_clock.tcl
  flow::extract 9_route
  flow::sram_clock_routed_trim $flow::build/9_route.spef $drc_report
}

# Setup at maximum RC, where the block asks for it
if {[info exists block(route_size_margin)]} {
  source [file dirname [info script]]/route_size.tcl
}

# Hold delay that the extracted routes show to be more than a late path
# needs, where the block trims it
if {[file exists $flow::block_dir/route_trim.tcl]} {
  flow::extract 9_route
  source $flow::block_dir/route_trim.tcl
}

# Saved ahead of extraction, which can drop the router's patches
flow::save_stage 9_route
flow::extract 9_route
flow::report_stage 9_route
