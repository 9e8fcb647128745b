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
    lappend taps [list $net [flow::sram_clock_arrival $name/X] $distance]
  }
  return $taps
}

proc flow::sram_clock_attach {} {
  global block
  variable sram_clock_pins
  set db_block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $block(sram_clock_buffer)]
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
    set buffer [odb::dbInst_create $db_block $buffer_master $buffer_name]
    $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($buffer_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $db_block ${buffer_name}_net]
    $out_net setSigType CLOCK
    [$buffer findITerm X] connect $out_net
    [$inst findITerm A_CLK] connect $out_net
    lappend pending [list $inst $buffer $pin_x $pin_y $block(sram_clock_buffer_delay)]
  }

  # Taps are tried in the order of their estimated arrival at the pin, and
  # each try is timed, since a long wire on a loaded tap net is far from the
  # estimate. The nearest to the target stays.
  foreach item $pending {
    lassign $item inst buffer pin_x pin_y delay
    set inst_name [$inst getName]
    lassign [flow::sram_clock_capture_arrival $inst] captures capture_arrival
    if {![dict exists $block(sram_clock_aims) $inst_name]} {
      error "$inst_name: no aim in block(sram_clock_aims)"
    }
    set aim [dict get $block(sram_clock_aims) $inst_name]
    set target [expr {$capture_arrival - $aim}]
    set candidates {}
    foreach tap [flow::sram_clock_taps $pin_x $pin_y] {
      lassign $tap net arrival distance
      set estimate [expr {$arrival + $delay + $distance * $block(sram_clock_wire_delay)}]
      lappend candidates [list [expr {abs($estimate - $target)}] $net $distance]
    }
    if {![llength $candidates]} {
      error "$inst_name: no tree net within $block(sram_clock_reach) um has room for the SRAM clock buffer"
    }
    set input [$buffer findITerm A]
    set best {}
    set best_error 1e9
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$block(sram_clock_tries) - 1}]] {
      lassign $candidate cost net distance
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      estimate_parasitics -placement
      set arrival [flow::sram_clock_arrival $inst_name/A_CLK]
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $net $arrival $distance]
      }
      if {$error < $block(sram_clock_tolerance)} {
        break
      }
    }
    lassign $best net arrival distance
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    puts [format "FLOW sram_clock %s tap %s arrival %.3f target %.3f wire %.0f um" \
      $inst_name [$net getName] $arrival $target $distance]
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
