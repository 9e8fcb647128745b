# Stage: global route and repair of the top level, then the partitions' antenna diodes

source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/sram_clock.tcl
source $flow::block_dir/antenna.tcl
flow::open_stage 7_cts propagated

# The middle channel's rows were kept from the clock tree, whose branch
# points over the south partitions would land there. Repair buffers of the
# long nets to the south partitions and the diodes may take them now.
puts "FLOW 8_grt opened [top::channel_rows_open] placement blockages"

global_route -congestion_report_file $flow::reports/8_grt.congestion.rpt
estimate_parasitics -global_routing
flow::sram_clock_trim
repair_design {*}[flow::hook repair_design_args]
repair_timing -setup -setup_margin [flow::setup_margin grt]
repair_timing -hold -hold_margin [flow::hold_margin] {*}[flow::hold_repair_args]

# Diodes after the last repair, so that no repair buffer parts a diode from its pin
top::add_partition_diodes
detailed_placement
check_placement

global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow::reports/8_grt.congestion.rpt
estimate_parasitics -global_routing

flow::report_stage 8_grt
top::report_band 8_grt
flow::save_stage 8_grt
