# ECO stage: detailed route of the nets that the ECO changed

source [file dirname [info script]]/../lib/common.tcl
flow::open_stage 8_eco propagated

set drc_report $flow::reports/9_route.drc.rpt
detailed_route -output_drc $drc_report
flow::hook routed $drc_report

flow::save_stage 9_route
flow::extract 9_route
flow::report_stage 9_route
