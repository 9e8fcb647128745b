# Setup on the extraction at maximum RC, after the routed repair
#
# The routed repair times the slow corner on the nominal extraction with net
# delays scaled by block(corner_net_derate). That leaves out what 12% more
# capacitance does to the cells that drive it: a partition path through a
# small AOI cell into 0.045 pF of wire read 0.16 ns lower at maximum RC, as
# sign-off times it, than the repair saw. Here the slow corner is read on
# the extraction at maximum RC, paths short of block(route_size_margin) get
# larger cells, and the changed nets are routed again.

flow::extract 9_route
set in [open $flow::build/9_route.spef]
set text [read $in]
close $in
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  error "route_size: no '*C_UNIT 1 PF' line in the extraction"
}
set out [open $flow::build/9_route.max_rc.spef w]
puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT 1.12 PF"]
close $out

# The constraints' own derates, without the corner's scaling of net delays,
# which the capacitance now carries
set flow::corner_extraction 1
read_spef $flow::build/9_route.max_rc.spef
flow::read_constraints propagated
read_spef $flow::build/9_route.max_rc.spef
puts [format "FLOW route_size setup at maximum RC %.3f ns before" [sta::worst_slack -max]]

global_route -start_incremental
repair_timing -setup -setup_margin $block(route_size_margin) -sequence size -skip_size_down
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow::reports/9_route.drc.rpt

flow::extract 9_route
set in [open $flow::build/9_route.spef]
set text [read $in]
close $in
set out [open $flow::build/9_route.max_rc.spef w]
puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT 1.12 PF"]
close $out
read_spef $flow::build/9_route.max_rc.spef
puts [format "FLOW route_size setup at maximum RC %.3f ns after" [sta::worst_slack -max]]

set flow::corner_extraction 0
flow::read_constraints propagated
flow::extract 9_route
