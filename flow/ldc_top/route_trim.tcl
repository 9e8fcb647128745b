# Hold delay trimmed from late paths after routing
#
# Hold is repaired on the global routes' estimate and against the flow's
# extra hold on the ports, so some pixel ready paths carry more hold delay
# than sign-off and flat timing need (0.27 and 0.25 ns of hold at the fast
# corner where setup missed by 0.08 ns) and miss setup by it. Other paths
# can too: a fetch register's D pin kept a 0.67 ns delay cell that left
# 0.53 ns of hold and missed setup by 0.11 ns. On the extracted routes, each
# path with less than block(trim_setup) ns of setup whose end holds with
# room to spare loses hold buffers next to its D pin or port, as many as
# their delay at the fast corner fits in that room and its setup still
# needs, and the changed nets are routed again. A hold cell too large for
# the room becomes a faster cell where the end keeps its margin with it in
# place, and a slice register that still misses setup takes the larger
# register size.
#
# Flat timing takes its port reference from the whole chip, the partitions'
# registers included, and the top's constraints from the top's registers.
# On one layout the two references stood 0.45 ns apart at the slow corner
# and 0.04 ns at the fast one, so flat timing read the pixel outputs 0.35 ns
# lower in setup than the top (-0.154 against +0.200 ns, with 0.33 ns of
# hold to spare) and the ready inputs 0.04 ns lower in hold. Pixel outputs
# are therefore trimmed below block(trim_port_setup) ns of setup, and slice
# registers and outputs keep the hold that flat timing needs while their
# setup allows. Where the extraction shows a slice register short of that,
# it gets hold buffers as far as its setup allows. A change moves the routes
# around it, so the trim runs again on the new extraction, up to
# block(trim_rounds) times, until a round finds nothing to do.

set db_block [ord::get_db_block]
set margin $block(trim_hold_margin)
set total 0

# The output buffer that drives a port's net and nothing else, if any
proc output_buffer {net} {
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match output* [$inst getName]] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# The fastest of the cells that keeps the end's hold margin, less the delay
# of the buffers already taken, and gains setup: each is timed in place,
# and the cell goes back if none does. Returns the cell and the hold.
proc make_faster {inst cells pin margin removed setup} {
  if {![llength $cells]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  foreach cell $cells {
    replace_cell [$inst getName] $cell
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0] slack]
    set gain [get_property [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0] slack]
    if {$hold - $removed >= $margin && $gain > $setup} {
      return [list $cell [expr {$hold - $removed}]]
    }
  }
  replace_cell [$inst getName] $master
  return ""
}

# Delay of a hold buffer at the slow corner, the smaller of its edges
proc cell_delay_max {name} {
  set delay {}
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_max_$edge]
    set out [get_property [get_pins $name/X] arrival_max_$edge]
    lappend delay [expr {$out - $in}]
  }
  return [tcl::mathfunc::min {*}$delay]
}

# Delay of a hold buffer at the fast corner, the larger of its edges
proc cell_delay_min {name} {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/X] arrival_min_$edge]
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}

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

  # Changes from here on are routed again incrementally
  global_route -start_incremental
  set trimmed {}
  set trimmed_ends {}
  set swapped 0
  set endpoints 0
  set outputs [get_ports -filter "direction == output" $block(trim_port_pattern)]
  set paths [concat \
    [find_timing_paths -path_delay max -slack_max $block(trim_setup) -group_path_count 2000 -endpoint_path_count 1] \
    [find_timing_paths -to $outputs -path_delay max -slack_max $block(trim_port_setup) -group_path_count 1000 \
      -endpoint_path_count 1]]
  set seen {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0] slack]
    set setup [get_property $path slack]

    # Slice registers and pixel outputs keep the hold that flat timing
    # needs (block(trim_ready_hold_margin), block(trim_port_hold_margin))
    # while their setup allows, and go down to the flow's hold margin only
    # while the setup that they are trimmed for is still short: sign-off
    # judges the top's setup, and only flat timing the rest.
    set port [$db_block findBTerm $name]
    set target $block(trim_setup)
    set keep $margin
    if {$port ne "NULL" && [string match $block(trim_port_pattern) $name]} {
      set target $block(trim_port_setup)
      set keep $block(trim_port_hold_margin)
      set short_of $block(trim_port_flat_setup)
    } elseif {[regexp $block(trim_add_endpoints) $name]} {
      set keep $block(trim_ready_hold_margin)
      set short_of 0.0
    } else {
      set short_of $target
    }
    if {$setup >= $target} {
      continue
    }
    set end_margin [expr {$setup < $short_of && $keep > $margin ? $block(hold_margin) : $keep}]
    set room [expr {$hold - $end_margin}]
    if {$room <= 0} {
      continue
    }

    # Hold buffers in a chain ahead of the pin or port, each driving only
    # the next. Those that an earlier round added for an end short of hold
    # stay, or the rounds would add and trim them in turn.
    set chain {}
    if {$port ne "NULL"} {
      set net [$port getNet]

      # Behind the port's own output buffer, where hold repair also puts
      # them. Hold repair may also have made that buffer a delay cell, which
      # then becomes the fastest cell of block(trim_port_cells) that leaves
      # the port its margin.
      set buffer [output_buffer $net]
      if {$buffer ne ""} {
        set master [[$buffer getMaster] getName]
        if {[string match sg13g2_dlygate* $master]} {
          set faster [make_faster $buffer $block(trim_port_cells) $pin $end_margin 0.0 [get_property $path slack]]
          if {$faster eq ""} {
            continue
          }
          incr swapped
          lassign $faster cell hold_after
          set room [expr {$hold_after - $end_margin}]
          puts [format "FLOW route_trim round %d %s setup %.3f hold %.3f: %s to %s, hold %.3f" $round $name \
            [get_property $path slack] $hold [$buffer getName] $cell $hold_after]
        }
        set net [[$buffer findITerm A] getNet]
      }
    } else {
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    while {1} {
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
      # A hold cell that the room cannot lose whole becomes the fastest
      # cell of block(trim_delay_cells) that still leaves the end its
      # margin once the buffers taken so far are gone
      set delay [cell_delay_min [$driver getName]]
      if {$delay > $room} {
        set master [[$driver getMaster] getName]
        set faster [make_faster $driver [lrange $block(trim_delay_cells) 0 [lsearch $block(trim_delay_cells) $master]-1] \
          $pin $end_margin [expr {$hold - $end_margin - $room}] [get_property $path slack]]
        if {$faster ne ""} {
          incr swapped
          puts [format "FLOW route_trim round %d %s setup %.3f hold %.3f: %s to %s, hold %.3f" $round $name \
            [get_property $path slack] $hold [$driver getName] {*}$faster]
        }
        break
      }
      set room [expr {$room - $delay}]
      lappend chain [$driver getName]
      set setup [expr {$setup + [cell_delay_max [$driver getName]]}]
      set net [[$driver findITerm A] getNet]

      # Enough once the setup is met; below the kept hold only while the
      # setup is short
      if {$setup >= $target} {
        break
      }
      if {$setup >= $short_of && $end_margin < $keep} {
        set room [expr {$room - ($keep - $end_margin)}]
        set end_margin $keep
        if {$room < 0} {
          break
        }
      }
    }
    if {[llength $chain]} {
      dict set trimmed_ends $name 1
      lappend trimmed {*}$chain
      incr endpoints
      puts [format "FLOW route_trim round %d %s setup %.3f hold %.3f: %s" $round $name [get_property $path slack] $hold $chain]
    }
  }

  # Slice registers that still miss setup with no hold delay left to give
  # take the larger register of block(trim_register_sizes), whose setup
  # time is about 0.02 ns shorter, where their hold keeps the top's margin
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $trimmed_ends $name] || ![regexp $block(trim_add_endpoints) $name]} {
      continue
    }
    set register [[sta::sta_to_db_pin $pin] getInst]
    set sizes $block(trim_register_sizes)
    set at [lsearch $sizes [[$register getMaster] getName]]
    if {$at < 0 || $at == [llength $sizes] - 1} {
      continue
    }
    set larger [make_faster $register [lrange $sizes $at+1 end] $pin $margin 0.0 [get_property $path slack]]
    if {$larger ne ""} {
      incr swapped
      puts [format "FLOW route_trim round %d %s setup %.3f: register to %s, hold %.3f" $round $name \
        [get_property $path slack] {*}$larger]
    }
  }

  # Slice registers whose hold fell below the margin on the extraction get
  # hold buffers at the D pin, as many as the shortfall needs
  # at block(trim_cell_fast) ns a buffer and their setup allows at
  # block(trim_cell_slow) ns a buffer, keeping block(trim_add_setup) ns
  set short {}
  set margin_ready $block(trim_ready_hold_margin)
  foreach path [find_timing_paths -path_delay min -slack_max $margin_ready -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![regexp $block(trim_add_endpoints) $name] || [$db_block findBTerm $name] ne "NULL"} {
      continue
    }
    set hold [get_property $path slack]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0] slack]
    set need [expr {int(ceil(($margin_ready - $hold) / $block(trim_cell_fast)))}]
    set room [expr {int(floor(($setup - $block(trim_add_setup)) / $block(trim_cell_slow)))}]
    set count [expr {min($need, $room)}]
    puts [format "FLOW route_trim round %d %s hold %.3f setup %.3f: %d hold buffers" $round $name $hold $setup $count]
    if {$count > 0} {
      lappend short [list $name $count]
    }
  }

  puts "FLOW route_trim round $round: [llength $trimmed] hold buffers removed at $endpoints endpoints,\
    $swapped hold cells made faster, hold buffers added at [llength $short]"
  if {[llength $trimmed] == 0 && $swapped == 0 && [llength $short] == 0} {
    global_route -end_incremental
    flow::read_constraints propagated
    break
  }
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
