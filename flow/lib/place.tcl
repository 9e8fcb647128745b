# Stage: legal placement, design repair and setup repair

source [file dirname [info script]]/common.tcl
flow::open_stage 5_stitch

repair_tie_fanout -separation 1.0 [lindex $tech(tiehi) 0]/[lindex $tech(tiehi) 1]
repair_tie_fanout -separation 1.0 [lindex $tech(tielo) 0]/[lindex $tech(tielo) 1]

# Every port gets its own buffer, which sign-off asks of a block
buffer_ports
estimate_parasitics -placement
repair_design {*}[flow::hook repair_design_args]
detailed_placement

repair_timing -setup -setup_margin [flow::setup_margin place]
detailed_placement
check_placement

puts "FLOW 6_place [flow::strip_crossings $block(bank_master) R0]"
flow::report_stage 6_place
flow::save_stage 6_place

# Congestion of a trial global route; the database stays unrouted
global_route -allow_congestion -congestion_report_file $flow::reports/6_place.congestion.rpt
estimate_parasitics -global_routing
flow::report_stage 6_place_grt
