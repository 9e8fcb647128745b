# Stage: legal placement, design repair and setup repair of the top level

source [file dirname [info script]]/../lib/common.tcl
flow::open_stage 5_stitch

repair_tie_fanout -separation 1.0 [lindex $tech(tiehi) 0]/[lindex $tech(tiehi) 1]
repair_tie_fanout -separation 1.0 [lindex $tech(tielo) 0]/[lindex $tech(tielo) 1]

buffer_ports
source $flow::block_dir/ready_tree.tcl
estimate_parasitics -placement
repair_design {*}[flow::hook repair_design_args]
detailed_placement

repair_timing -setup -setup_margin [flow::setup_margin place]
detailed_placement
check_placement

# Band figures, where the library reports the partition's bank strip
flow::report_stage 6_place
top::report_band 6_place
flow::save_stage 6_place

# Congestion of a trial global route; the database stays unrouted
global_route -allow_congestion -congestion_report_file $flow::reports/6_place.congestion.rpt
estimate_parasitics -global_routing
flow::report_stage 6_place_grt
