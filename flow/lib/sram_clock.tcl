# SRAM clock advance: the SRAMs' clock pins leave the clock net before the
# tree is built, and each is driven afterwards by a buffer of its own from the
# tree net whose arrival lies the SRAM's aim ahead of the registers that
# capture its read data (block(sram_clock_aims), ns at the slow corner).

namespace eval flow {
  variable sram_clock_pins {}
}

proc flow::sram_clock_masters {} {
  global block
  set masters {}
  foreach master $block(macros) {
    if {[string match RM_IHPSG13_* $master]} {
      lappend masters $master
    }
  }
  return $masters
}

proc flow::sram_clock_detach {} {
  variable sram_clock_pins
  set masters [flow::sram_clock_masters]
  set sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/A_CLK is not on a clock net"
    }
    lappend sram_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  puts "FLOW sram_clock detached [llength $sram_clock_pins] SRAM clock pins"
}

# Registers that a pin's net reaches through at most depth cells
proc flow::sram_clock_captures {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
      lappend found [$inst getName]
      continue
    }
    if {$depth > 0} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[flow::sram_clock_captures [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc flow::sram_clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Registers that capture an SRAM's read data, and their mean clock arrival
proc flow::sram_clock_capture_arrival {inst} {
  set captures {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend captures {*}[flow::sram_clock_captures [$iterm getNet] 2]
    }
  }
  set captures [lsort -unique $captures]
  if {![llength $captures]} {
    error "[$inst getName]: no register captures its read data"
  }
  set sum 0.0
  foreach capture $captures {
    set sum [expr {$sum + [flow::sram_clock_arrival $capture/CLK]}]
  }
  list [llength $captures] [expr {$sum / [llength $captures]}]
}

# Nets of the ungated tree, driven by a tree buffer with room for one more
# load under the kit's fanout limit of 8, within reach of a pin
proc flow::sram_clock_taps {pin_x pin_y} {
  global block
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || ![string match *core_clk [$net getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs(double($x) / $dbu - $pin_x) + abs(double($y) / $dbu - $pin_y)}]
    if {$distance > $block(sram_clock_reach)} {
      continue
    }
    lappend taps [list $net [flow::sram_clock_arrival $name/X] $distance [list $x $y]]
  }
  return $taps
}

proc flow::sram_clock_attach {} {
  global block
  variable sram_clock_pins
  set db_block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set masters {}
  foreach name $block(sram_clock_buffers) {
    lappend masters [[ord::get_db] findMaster $name]
  }
  estimate_parasitics -placement

  # A buffer at each SRAM's clock pin, on the side of the macro's pins
  set pending {}
  foreach entry $sram_clock_pins {
    set inst_name [lindex $entry 0]
    set inst [$db_block findInst $inst_name]
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set macro_box [$inst getBBox]
    if {$pin_y - [$macro_box yMin] / double($dbu) < [$macro_box yMax] / double($dbu) - $pin_y} {
      set buffer_y [expr {[$macro_box yMin] / double($dbu) - 6.0}]
    } else {
      set buffer_y [expr {[$macro_box yMax] / double($dbu) + 2.0}]
    }
    set buffer_name sram_clock_${inst_name}
    regsub -all {[.\[\]]} $buffer_name _ buffer_name
    set buffer [odb::dbInst_create $db_block [lindex $masters 0] $buffer_name]
    set pin_place [list [expr {round($pin_x * $dbu)}] [expr {round($buffer_y * $dbu)}]]
    $buffer setLocation {*}$pin_place
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $db_block ${buffer_name}_net]
    $out_net setSigType CLOCK
    [$buffer findITerm X] connect $out_net
    [$inst findITerm A_CLK] connect $out_net
    lappend pending [list $inst $buffer $pin_x $pin_y $pin_place]
  }

  # Taps are tried in the order of their estimated arrival at the pin, each
  # with every buffer size, and each try is timed, since a long wire is far
  # from the estimate. A tap beyond block(sram_clock_near) gets the buffer
  # beside its driver, so that the tree net carries no long wire and the
  # buffer drives it instead. The nearest to the target stays.
  foreach item $pending {
    lassign $item inst buffer pin_x pin_y pin_place
    set inst_name [$inst getName]
    lassign [flow::sram_clock_capture_arrival $inst] captures capture_arrival
    if {![dict exists $block(sram_clock_aims) $inst_name]} {
      error "$inst_name: no aim in block(sram_clock_aims)"
    }
    set aim [dict get $block(sram_clock_aims) $inst_name]
    set target [expr {$capture_arrival - $aim}]
    set candidates {}
    foreach tap [flow::sram_clock_taps $pin_x $pin_y] {
      lassign $tap net arrival distance driver_place
      set estimate [expr {$arrival + $block(sram_clock_buffer_delay) + $distance * $block(sram_clock_wire_delay)}]
      lappend candidates [list [expr {abs($estimate - $target)}] $net $distance $driver_place]
    }
    if {![llength $candidates]} {
      error "$inst_name: no tree net within $block(sram_clock_reach) um has room for the SRAM clock buffer"
    }
    set input [$buffer findITerm A]
    set best {}
    set best_error 1e9
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$block(sram_clock_tries) - 1}]] {
      lassign $candidate cost net distance driver_place
      if {$distance > $block(sram_clock_near)} {
        set place $driver_place
      } else {
        set place $pin_place
      }
      $buffer setLocation {*}$place
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      foreach master $masters {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set arrival [flow::sram_clock_arrival $inst_name/A_CLK]
        set error [expr {abs($arrival - $target)}]
        if {$error < $best_error} {
          set best_error $error
          set best [list $net $arrival $distance $place $master]
        }
      }
      if {$best_error < $block(sram_clock_tolerance)} {
        break
      }
    }
    lassign $best net arrival distance place master
    $buffer setLocation {*}$place
    $buffer swapMaster $master
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    puts [format "FLOW sram_clock %s tap %s arrival %.3f target %.3f wire %.0f um, %s at the %s" \
      $inst_name [$net getName] $arrival $target $distance [$master getName] \
      [expr {$place eq $pin_place ? "pin" : "tap"}]]
  }
  estimate_parasitics -placement
}

# The placement's negative latency on the SRAM clock pins stays in force when
# the constraints are read again with propagated clocks, and would show the
# tree stage's repairs read paths better by the aim. It is taken off here.
proc flow::sram_clock_latency_off {} {
  global block
  dict for {sram aim} $block(sram_clock_aims) {
    unset_clock_latency [get_pins $sram/A_CLK]
  }
  puts "FLOW sram_clock latency taken off [dict size $block(sram_clock_aims)] SRAM clock pins"
}

# Register at the end of an SRAM's worst read path, and its clock arrival
proc flow::sram_clock_worst_capture {inst_name} {
  set paths [find_timing_paths -from [get_cells $inst_name] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "$inst_name: no timed path starts at it"
  }
  set path [lindex $paths 0]
  set pin [get_property $path endpoint]
  set register [get_full_name [get_cells -of_objects $pin]]
  set clock_pin [get_pins -quiet $register/CLK]
  if {[llength $clock_pin]} {
    set arrival [format %.3f [flow::sram_clock_arrival $register/CLK]]
  } else {
    set arrival none
  }
  list [get_full_name $pin] $arrival [get_property $path slack]
}

# Arrivals after placement and repair, for the stage's report
proc flow::sram_clock_report {} {
  global block
  variable sram_clock_pins
  foreach entry $sram_clock_pins {
    set inst [[ord::get_db_block] findInst [lindex $entry 0]]
    lassign [flow::sram_clock_capture_arrival $inst] captures capture_arrival
    set arrival [flow::sram_clock_arrival [$inst getName]/A_CLK]
    puts [format "FLOW sram_clock %s arrival %.3f captures %d at %.3f advance %.3f aim %.2f" \
      [$inst getName] $arrival $captures $capture_arrival [expr {$capture_arrival - $arrival}] \
      [dict get $block(sram_clock_aims) [$inst getName]]]
    lassign [flow::sram_clock_worst_capture [$inst getName]] endpoint endpoint_arrival slack
    puts [format "FLOW sram_clock %s worst read path to %s, clock at %s, slack %.3f" \
      [$inst getName] $endpoint $endpoint_arrival $slack]
  }
}

# Trim on the global routes. The routed tree reaches the capture registers
# later than the placement estimate that the taps were chosen on (0.04 to
# 0.12 ns in the partition), so each SRAM clock buffer takes the size, and
# where that is too coarse a cell ahead of it from the same tap, whose
# advance comes nearest its aim. The global routes track the extraction to
# about 0.03 ns here.
proc flow::sram_clock_trim {} {
  global block
  set db_block [ord::get_db_block]
  set masters {}
  foreach name $block(sram_clock_trim_masters) {
    lappend masters [[ord::get_db] findMaster $name]
  }
  set leads [list {}]
  foreach name $block(sram_clock_trim_leads) {
    lappend leads [[ord::get_db] findMaster $name]
  }
  dict for {inst_name aim} $block(sram_clock_aims) {
    set buffer_name sram_clock_${inst_name}
    regsub -all {[.\[\]]} $buffer_name _ buffer_name
    set buffer [$db_block findInst $buffer_name]
    if {$buffer eq "NULL"} {
      error "$inst_name: no SRAM clock buffer $buffer_name"
    }
    set inst [$db_block findInst $inst_name]
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set before [$buffer getMaster]
    set lead [odb::dbInst_create $db_block [lindex $leads end] ${buffer_name}_lead]
    $lead setLocation {*}[$buffer getLocation]
    $lead setPlacementStatus PLACED
    set lead_net [odb::dbNet_create $db_block ${buffer_name}_lead_net]
    $lead_net setSigType CLOCK
    [$lead findITerm X] connect $lead_net

    set best {}
    set best_error 1e9
    foreach lead_master $leads {
      $input disconnect
      if {$lead_master eq {}} {
        $input connect $tap
        [$lead findITerm A] disconnect
      } else {
        $lead swapMaster $lead_master
        [$lead findITerm A] connect $tap
        $input connect $lead_net
      }
      foreach master $masters {
        $buffer swapMaster $master
        estimate_parasitics -global_routing
        lassign [flow::sram_clock_capture_arrival $inst] captures capture_arrival
        set advance [expr {$capture_arrival - [flow::sram_clock_arrival $inst_name/A_CLK]}]
        if {$lead_master eq {} && $master eq $before} {
          set advance_before $advance
        }
        set error [expr {abs($advance - $aim)}]
        if {$error < $best_error - 0.002} {
          set best_error $error
          set best [list $lead_master $master $advance]
        }
      }
    }

    lassign $best lead_master master advance
    $input disconnect
    if {$lead_master eq {}} {
      [$lead findITerm A] disconnect
      [$lead findITerm X] disconnect
      odb::dbInst_destroy $lead
      odb::dbNet_destroy $lead_net
      $input connect $tap
      set lead_name none
    } else {
      $lead swapMaster $lead_master
      [$lead findITerm A] connect $tap
      $input connect $lead_net
      set lead_name [$lead_master getName]
    }
    $buffer swapMaster $master
    puts [format "FLOW sram_clock %s trimmed %s to %s after %s, advance %.3f to %.3f, aim %.2f" \
      $inst_name [$before getName] [$master getName] $lead_name $advance_before $advance $aim]
  }
  estimate_parasitics -global_routing
}

# Trim on the extracted routes at maximum RC, as the slow corner is timed:
# the sizes of the SRAM clock buffer and of the cell ahead of it, where an
# advance is further than block(sram_clock_routed_tolerance) from its aim.
# The sizes are tried on the extraction and then changed inside an
# incremental route, which the router finishes.
proc flow::sram_clock_routed_trim {spef drc_report} {
  global block
  set in [open $spef]
  set text [read $in]
  close $in
  set slow_spef [file rootname $spef].max_rc.spef
  set out [open $slow_spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT 1.12 PF"]
  close $out
  read_spef $slow_spef

  set db_block [ord::get_db_block]
  set masters {}
  foreach name $block(sram_clock_trim_masters) {
    lappend masters [[ord::get_db] findMaster $name]
  }
  set lead_masters {}
  foreach name $block(sram_clock_trim_leads) {
    lappend lead_masters [[ord::get_db] findMaster $name]
  }
  set changes {}
  dict for {inst_name aim} $block(sram_clock_aims) {
    set buffer_name sram_clock_${inst_name}
    regsub -all {[.\[\]]} $buffer_name _ buffer_name
    set buffer [$db_block findInst $buffer_name]
    set lead [$db_block findInst ${buffer_name}_lead]
    set inst [$db_block findInst $inst_name]
    set before [$buffer getMaster]
    set pairs [list [list $before {}]]
    if {$lead ne "NULL"} {
      set lead_before [$lead getMaster]
      set pairs [list [list $before $lead_before]]
      foreach lead_master $lead_masters {
        foreach master $masters {
          lappend pairs [list $master $lead_master]
        }
      }
    } else {
      foreach master $masters {
        lappend pairs [list $master {}]
      }
    }
    set best {}
    set best_error 1e9
    foreach pair $pairs {
      lassign $pair master lead_master
      $buffer swapMaster $master
      if {$lead_master ne {}} {
        $lead swapMaster $lead_master
      }
      lassign [flow::sram_clock_capture_arrival $inst] captures capture_arrival
      set advance [expr {$capture_arrival - [flow::sram_clock_arrival $inst_name/A_CLK]}]
      set error [expr {abs($advance - $aim)}]
      if {$best eq {}} {
        set advance_before $advance
        if {$error <= $block(sram_clock_routed_tolerance)} {
          set best $pair
          set best_advance $advance
          break
        }
      }
      if {$error < $best_error - 0.002} {
        set best_error $error
        set best $pair
        set best_advance $advance
      }
    }
    $buffer swapMaster $before
    if {$lead ne "NULL"} {
      $lead swapMaster $lead_before
    }
    set names [lmap master $best {expr {$master eq {} ? "none" : [$master getName]}}]
    if {$best ne [lindex $pairs 0]} {
      lappend changes $buffer $lead {*}$best
      puts [format "FLOW sram_clock %s routed to %s after %s, advance %.3f to %.3f, aim %.2f" \
        $inst_name {*}$names $advance_before $best_advance $aim]
    } else {
      puts [format "FLOW sram_clock %s routed %s after %s kept, advance %.3f, aim %.2f" \
        $inst_name {*}$names $advance_before $aim]
    }
  }
  if {[llength $changes]} {
    global_route -start_incremental
    foreach {buffer lead master lead_master} $changes {
      $buffer swapMaster $master
      if {$lead_master ne {}} {
        $lead swapMaster $lead_master
      }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report
  }
}
