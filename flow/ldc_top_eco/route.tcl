# ECO stage: detailed route of the nets that the ECO changed, then a timing
# ECO on the extraction at the slow and fast RC corners

source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/edits.tcl
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}
flow::open_stage 8_eco propagated
eco::recall_start

set drc_report $flow::reports/9_route.drc.rpt
detailed_route -output_drc $drc_report

# The new cones' long nets have weak drivers, whose delay grows with the
# wire's capacitance, and the flow's net-delay derate of the slow corner does
# not scale that: sign-off read span[3] to odd_beat[12] 0.30 ns worse than
# the flow (-0.270 against +0.031 ns). So the routed design is timed as
# sign-off times it, on the extraction with capacitance 12% up at the slow
# corner and 12% down at the fast one, and repaired there.
eco::corner_parasitics $flow::build/9_route.rcx
puts "FLOW 9_route corners before repair: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"

eco::freeze_start
set before [eco::cell_names]
flow::hook eco_opt_config
# A store data pin had 0.627 ns of slew at slow against its limit of 0.595
# ns after the last route, where this repair had seen none, so it keeps a
# tenth of each limit in hand
repair_design -slew_margin 10 {*}[flow::hook repair_design_args]
repair_timing -setup -setup_margin [flow::setup_margin route] -skip_last_gasp {*}[flow::hook eco_repair_args]
repair_timing -hold -hold_margin [flow::hold_margin] {*}[flow::hook eco_repair_args]
set repaired [eco::note_added $before]
detailed_placement
check_placement
eco::release_start
puts "FLOW 9_route timing repair added $repaired cells"

if {$repaired > 0 || [llength $eco::resized] > 0} {
  global_route -start_incremental
  eco::destroy_wires
  global_route -end_incremental -congestion_report_file $flow::reports/9_route.congestion.rpt
  detailed_route -output_drc $drc_report
  eco::corner_parasitics $flow::build/9_route.rcx
}
puts "FLOW 9_route corners after repair: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"

flow::save_stage 9_route
eco::report 9_route
flow::read_constraints propagated
flow::extract 9_route
flow::report_stage 9_route
