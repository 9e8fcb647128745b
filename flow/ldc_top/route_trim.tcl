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
# timing, which reads the pixel ports up to 0.1 ns lower. Where the
# extraction shows such an end short of hold instead, it is repaired for hold
# as far as its setup allows. A change moves the routes around it, so the
# trim runs again on the new extraction, up to block(trim_rounds) times,
# until a round finds nothing to do.

set db_block [ord::get_db_block]
set margin $block(trim_hold_margin)
set cell_fast $block(trim_cell_fast)
set total 0

for {set round 1} {$round <= $block(trim_rounds)} {incr round} {
  if {$round > 1} {
    flow::extract 9_route
  }

  # Judged as sign-off times the layout: the slow corner on maximum and the
  # fast one on minimum RC, the nominal extraction's capacitance taken 12% up
  # and down, as the extraction stage writes them. The nominal extraction
  # read the setup of paths that missed by 0.01 ns on maximum RC more than
  # 0.11 ns higher, so they were left untrimmed.
  set in [open $flow::build/9_route.spef]
  set text [read $in]
  close $in
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set out [open $flow::build/9_route.$corner.spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
  }

  # Judged on the functional constraints, as sign-off reads them, without
  # the flow's extra hold on the ports, which flat timing showed these paths
  # do not need; the flow's constraints come back once the buffers are gone.
  # The parasitics are read again after the constraints, since the timer
  # keeps the nets that it reduced while they were read.
  foreach corner {slow fast} {
    read_spef -corner $corner $flow::build/9_route.$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc [file join [file dirname $::env(BLOCK_SDC)] $block(top).func.sdc]
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $flow::build/9_route.$corner.spef
  }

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

    # Hold buffers in a chain ahead of the pin or port, each driving only
    # the next. Those that an earlier round added for an end short of hold
    # stay, or the rounds would add and trim them in turn.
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
      if {$driver eq "" || $loads != 1 || ![string match hold* [$driver getName]] ||
          [string match hold_ready* [$driver getName]]} {
        break
      }
      lappend chain [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain]} {
      lappend trimmed {*}$chain
      incr endpoints
      puts [format "FLOW route_trim round %d %s setup %.3f hold %.3f: %s" $round $name [get_property $path slack] $hold $chain]
    }
  }

  # Ends of the same paths whose hold fell below the margin on the
  # extraction get hold buffers at the D pin, as many as the shortfall needs
  # at block(trim_cell_fast) ns a buffer and their setup allows at
  # block(trim_cell_slow) ns a buffer, keeping block(trim_add_setup) ns
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![regexp $block(trim_endpoints) $name] || [$db_block findBTerm $name] ne "NULL"} {
      continue
    }
    set hold [get_property $path slack]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0] slack]
    set need [expr {int(ceil(($margin - $hold) / $cell_fast))}]
    set room [expr {int(floor(($setup - $block(trim_add_setup)) / $block(trim_cell_slow)))}]
    set count [expr {min($need, $room)}]
    puts [format "FLOW route_trim round %d %s hold %.3f setup %.3f: %d hold buffers" $round $name $hold $setup $count]
    if {$count > 0} {
      lappend short [list $name $count]
    }
  }

  puts "FLOW route_trim round $round: [llength $trimmed] hold buffers removed at $endpoints endpoints,\
    hold buffers added at [llength $short]"
  if {[llength $trimmed] == 0 && [llength $short] == 0} {
    flow::read_constraints propagated
    break
  }
  global_route -start_incremental
  if {[llength $trimmed]} {
    remove_buffers {*}$trimmed
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach end $short {
    lassign $end name count
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set origin [[$iterm getInst] getLocation]
    set location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -load_pins [list $name] -buffer_cell $block(trim_hold_cell) -location $location \
        -buffer_name hold_ready -net_name hold_ready
    }
  }
  flow::read_constraints propagated
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $flow::reports/9_route.drc.rpt
  incr total [llength $trimmed]
}
puts "FLOW route_trim $total hold buffers removed"
