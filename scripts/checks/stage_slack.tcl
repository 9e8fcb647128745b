# Setup slack of one saved stage at one corner, for the margin check

source [file dirname [info script]]/../../flow/lib/common.tcl

set stage $::env(CHECK_STAGE)
set built [expr {[scan $stage %d] >= 7}]
set flow::corner_extraction [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
flow::read_libraries
read_db $flow::build/$stage.odb
flow::set_rc
flow::set_routing_layers

# Estimates as the stage saw them, or the extraction of the finished block,
# ahead of the constraints, whose port budgets pick the register at the mean
# clock arrival, and again after them
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    error "cannot read $::env(CHECK_SPEF)"
  }
  set parasitics [list read_spef $::env(CHECK_SPEF)]
  set margin 0.0
} else {
  set parasitics [list estimate_parasitics -placement]
  set margin [flow::setup_margin [dict get {6_place place 7_cts cts} $stage]]
}
{*}$parasitics
flow::read_constraints [expr {$built ? "propagated" : "ideal"}]
{*}$parasitics

puts [format "RESULT slack %s setup_ns %.4f tns_ns %.4f margin_ns %s" $stage \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $margin]
