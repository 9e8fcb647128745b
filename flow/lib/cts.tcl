# Stage: clock tree, then setup and hold repair on the built tree

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/sram_clock.tcl
flow::open_stage 6_place

# SRAM clocks join the tree once it is built, ahead of their capture registers
if {[info exists block(sram_clock_aims)]} {
  flow::sram_clock_detach
}
source $flow::block_dir/clock.tcl
if {[info exists block(sram_clock_aims)]} {
  flow::sram_clock_attach
}

# Port budgets in the SDC count from the tree once it is built
flow::read_constraints propagated
if {[info exists block(sram_clock_aims)]} {
  flow::sram_clock_latency_off
}
estimate_parasitics -placement
detailed_placement

source $flow::block_dir/eco.tcl
estimate_parasitics -placement
repair_design {*}[flow::hook repair_design_args]
repair_timing -setup -setup_margin [flow::setup_margin cts]
repair_timing -hold -hold_margin [flow::hold_margin] {*}[flow::hold_repair_args]
detailed_placement
check_placement

if {[info exists block(sram_clock_aims)]} {
  flow::sram_clock_report
}
report_clock_skew > $flow::reports/7_cts.skew.rpt
flow::report_stage 7_cts
flow::save_stage 7_cts
