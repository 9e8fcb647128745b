# Stage: detailed route

source [file dirname [info script]]/common.tcl
flow::open_stage 8_grt propagated

detailed_route -output_drc $flow::reports/9_route.drc.rpt

flow::extract 9_route
flow::report_stage 9_route
flow::save_stage 9_route
