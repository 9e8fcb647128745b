# Stage: global route and repair on routed estimates

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/sram_clock.tcl
flow::open_stage 7_cts propagated

global_route -congestion_report_file $flow::reports/8_grt.congestion.rpt
estimate_parasitics -global_routing
if {[info exists block(sram_clock_aims)]} {
  flow::sram_clock_trim
}
repair_design {*}[flow::hook repair_design_args]
repair_timing -setup -setup_margin [flow::setup_margin grt]
repair_timing -hold -hold_margin [flow::hold_margin]
detailed_placement
check_placement

global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow::reports/8_grt.congestion.rpt
estimate_parasitics -global_routing

flow::report_stage 8_grt
flow::save_stage 8_grt
