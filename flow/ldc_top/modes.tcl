# Slack of the stage MODE_STAGE in the mode of MODE_SDC, at the slow and fast corners

source [file dirname [info script]]/../lib/common.tcl
set stage $::env(MODE_STAGE)
set mode [lindex [split [file tail $::env(MODE_SDC)] .] 1]
set built [expr {[scan $stage %d] >= 7}]

flow::read_libraries
read_db $flow::build/$stage.odb
set ::clock_tree_built $built
read_sdc $::env(MODE_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
set_dont_use $tech(dont_use)
flow::set_rc
flow::set_routing_layers

# Placement estimates up to the clock tree, then the global routes, then extraction
switch -glob $stage {
  8_* { estimate_parasitics -global_routing }
  9_* - 10_* {
    foreach corner $flow::corners {
      read_spef -corner $corner $flow::build/$stage.spef
    }
  }
  default { estimate_parasitics -placement }
}

foreach corner $flow::corners {
  puts [format "FLOW %s %s %s setup_slack_ns %.3f tns_ns %.3f hold_slack_ns %.3f" $stage $mode $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
if {$built && $mode eq "func"} {
  top::report_latency $stage
}
