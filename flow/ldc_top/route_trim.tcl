# Hold delay trimmed from late paths after routing
#
# Hold is repaired on the global routes' estimate and against the flow's
# extra hold on the ports, so some pixel ready paths carry more hold delay
# than sign-off and flat timing need (0.27 and 0.25 ns of hold at the fast
# corner where setup missed by 0.08 ns) and miss setup by it. On the
# extracted routes, each path into a slice register or out of a pixel port
# with less than block(trim_setup) ns of setup, whose end holds with room to
# spare, loses hold buffers next to its D pin or port, as many as its room
# allows at block(trim_cell_fast) ns a buffer at the fast corner, and the
# changed nets are routed again. The setup figure leaves room for flat
# timing, which reads the pixel ports up to 0.1 ns lower.

set db_block [ord::get_db_block]
set margin [flow::hold_margin]

# Judged on the functional constraints, as sign-off reads them, without the
# flow's extra hold on the ports, which flat timing showed these paths do
# not need; the flow's constraints come back once the buffers are gone
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(BLOCK_SDC)] $block(top).func.sdc]
set_propagated_clock [all_clocks]
set cell_fast $block(trim_cell_fast)
set trimmed {}
set endpoints 0
foreach path [find_timing_paths -path_delay max -slack_max $block(trim_setup) -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![regexp $block(trim_endpoints) $name]} {
    continue
  }
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0] slack]
  set room [expr {int(floor(($hold - $margin) / $cell_fast))}]
  if {$room < 1} {
    continue
  }

  # Hold buffers in a chain ahead of the pin or port, each driving only the
  # next
  set chain {}
  set port [$db_block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  while {[llength $chain] < $room} {
    set driver {}
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match hold* [$driver getName]]} {
      break
    }
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain]} {
    lappend trimmed {*}$chain
    incr endpoints
    puts [format "FLOW route_trim %s setup %.3f hold %.3f: %s" $name [get_property $path slack] $hold $chain]
  }
}

flow::read_constraints propagated
if {[llength $trimmed]} {
  global_route -start_incremental
  remove_buffers {*}$trimmed
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $flow::reports/9_route.drc.rpt
}
puts "FLOW route_trim [llength $trimmed] hold buffers removed at $endpoints endpoints"
