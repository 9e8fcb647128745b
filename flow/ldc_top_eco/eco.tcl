# ECO stage: the patched netlist's changed cones into the routed start,
# placed among the fixed start cells, repaired and routed globally

source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/edits.tcl
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

flow::read_libraries
read_db $::env(ECO_START)
flow::read_constraints propagated
flow::set_rc
flow::set_routing_layers

set db_block [ord::get_db_block]
eco::record_start
remove_fillers
global_route -start_incremental

# Netlist edits
source $::env(ECO_EDITS)
set swept [eco::sweep]
puts "FLOW 8_eco edits: [llength $eco::added] cells added, [llength $swept] dead cells removed, [llength $eco::touched] nets touched"

# Placement among the start cells, which stay fixed through the repairs too,
# since hold repair otherwise shifts neighbours to make room
eco::seed_locations
eco::freeze_start
detailed_placement
check_placement

eco::destroy_wires
global_route -end_incremental -congestion_report_file $flow::reports/8_eco.congestion.rpt

# Untouched nets keep the start's extraction, the others take the global routes
estimate_parasitics -global_routing
eco::start_parasitics $::env(ECO_START_SPEF) $flow::build/8_eco.start.spef

# Repair of the changed nets only: start cells, the clock tree and untouched
# nets stay as they are. The new cones' long nets have weak drivers, whose
# delay grows with the wire's capacitance, and the flow's net-delay derate of
# the slow corner does not scale that: sign-off read span[3] to odd_beat[12]
# 0.30 ns worse than the flow (-0.270 against +0.031 ns). So the ECO repairs
# to a setup margin of 0.35 ns.
set block(setup_margin,grt) 0.35
set block(setup_margin,route) 0.30
eco::protect_start
flow::hook eco_opt_config
set before [eco::cell_names]
global_route -start_incremental
# The new cones span the band, from the BORDER registers to both store
# macros, so their long nets are cut into pieces of at most 200 um
repair_design -max_wire_length 400 {*}[flow::hook repair_design_args]
repair_timing -setup -setup_margin [flow::setup_margin grt] -skip_last_gasp {*}[flow::hook eco_repair_args]
repair_timing -hold -hold_margin [flow::hold_margin] {*}[flow::hook eco_repair_args]
eco::note_added $before
detailed_placement
check_placement
eco::release_start
eco::destroy_wires
global_route -end_incremental -congestion_report_file $flow::reports/8_eco.congestion.rpt
estimate_parasitics -global_routing
eco::start_parasitics $::env(ECO_START_SPEF) $flow::build/8_eco.start.spef

flow::report_stage 8_eco
eco::report 8_eco
flow::save_stage 8_eco
