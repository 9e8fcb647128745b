# Worst setup endpoints of the finished layout, timed again at the placement
# and clock tree stages, for endpoint_classes.py

foreach name {CHECK_LAYOUT CHECK_STAGE CHECK_OUT CHECK_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
source [file dirname [info script]]/../../flow/lib/common.tcl

set stage $::env(CHECK_STAGE)
set final [expr {$stage eq "10_fill"}]
if {!$final && $stage ni {6_place 7_cts}} {
  error "CHECK_STAGE is 10_fill, 6_place or 7_cts, not $stage"
}
set database $::env(CHECK_LAYOUT)/$stage.odb
if {![file readable $database]} {
  error "cannot read $database"
}
if {$final && (![info exists ::env(CHECK_SPEF)] || ![file readable $::env(CHECK_SPEF)])} {
  error "the final stage needs CHECK_SPEF, a readable extraction"
}
if {!$final && (![info exists ::env(CHECK_ENDS)] || ![file readable $::env(CHECK_ENDS)])} {
  error "a stage needs CHECK_ENDS, the final session's table"
}

# The same set-up as the margin check: the stage's own estimates, or the
# extraction of the finished block, ahead of the constraints and again
# after them
set flow::corner_extraction $final
flow::read_libraries
read_db $database
flow::set_rc
flow::set_routing_layers
if {$final} {
  set parasitics [list read_spef $::env(CHECK_SPEF)]
} else {
  set parasitics [list estimate_parasitics -placement]
}
{*}$parasitics
flow::read_constraints [expr {$stage eq "6_place" ? "ideal" : "propagated"}]
{*}$parasitics

set sram_masters {}
foreach master $block(macros) {
  if {![info exists block(partition_master)] || $master ne $block(partition_master)} {
    lappend sram_masters $master
  }
}

proc master_of {inst} {
  [$inst getMaster] getName
}

# Cells by the timer's names, which carry no escapes
proc cell_masters {} {
  set masters [dict create]
  foreach cell [get_cells *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isFiller]} {
      dict set masters [get_full_name $cell] [get_property $cell ref_name]
    }
  }
  return $masters
}

proc pin_master {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  get_property [get_property $pin instance] ref_name
}

# Kind of a cell that the flow added, from the name that its step gives
proc added_kind {name} {
  if {[regexp {^(hold|rebuffer|fanout|load_slew|max_cap|remap|split|clone|input|output|wire)[0-9]} $name -> kind]} {
    return $kind
  }
  if {[regexp {^(clkbuf|sram_clock|antenna|ANTENNA)_} $name -> kind]} {
    return [string tolower $kind]
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    return netlist
  }
  return other
}

# Instance names along a path's data pins, start to end, without ports
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_property $pin instance]]
    if {[lindex $cells end] ne $name} {
      lappend cells $name
    }
  }
  return $cells
}

# Loads of the nets that a path drives, other than its own cells
proc side_loads {path cells} {
  set loads {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set direction [get_property $pin direction]
    if {!($direction eq "output" || ($direction eq "input" && [get_property $pin is_port]))} {
      continue
    }
    set net [get_property $pin net]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net] {
      if {![get_property $load is_port]} {
        set name [get_full_name [get_property $load instance]]
        if {$name ni $cells} {
          lappend loads $name
        }
      }
    }
  }
  lsort -unique $loads
}

proc find_end {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "" && $pin ne "NULL"} {
    return $pin
  }
  return [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
}

# The worst path to an endpoint over every path group
proc worst_path {pin} {
  set worst {}
  foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

if {$final} {
  # Register clock pins behind a clock gate, through the tree's buffers
  proc behind_gate {pin} {
    global tech
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 40} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 0
      }
      set driver {}
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq {}} {
        return 0
      }
      if {[master_of $driver] in $tech(clock_gates)} {
        return 1
      }
      set inputs {}
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return 0
      }
      set iterm [lindex $inputs 0]
    }
    return 0
  }

  set count [expr {[info exists ::env(CHECK_COUNT)] ? $::env(CHECK_COUNT) : 200}]
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_property $path slack] $path]
  }
  set ends {}
  set seen [dict create]
  foreach item [lsort -real -index 0 $found] {
    set path [lindex $item 1]
    set name [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    lappend ends $path
    if {[llength $ends] == $count} {
      break
    }
  }

  set paths_out [open $::env(CHECK_PATHS).tmp w]
  dict for {name master} [cell_masters] {
    puts $paths_out "cell\t$name\t$master"
  }

  set rows {}
  foreach path $ends {
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set end_name [get_full_name $end_pin]
    set start_name [get_full_name $start_pin]

    # Class, the first that applies in this order
    set start_master [pin_master $start_pin]
    set end_master [pin_master $end_pin]
    set partition [expr {[info exists block(partition_master)] ? $block(partition_master) : ""}]
    if {$start_master in $sram_masters} {
      set class sram_read
    } elseif {$end_master in $sram_masters} {
      set class sram_write
    } elseif {$end_master in $tech(clock_gates)
              || ($end_master ne "" && [behind_gate [get_property $path endpoint_clock_pin]])} {
      set class gated
    } elseif {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
      set class port
    } elseif {$partition ne "" && $partition in [list $start_master $end_master]} {
      set class partition
    } else {
      set class register
    }

    # Cells of the path, and the other loads of each net that it drives
    set cells [path_cells $path]
    foreach name $cells {
      puts $paths_out "path\t$end_name\t$name"
    }
    foreach name [side_loads $path $cells] {
      puts $paths_out "side\t$end_name\t$name"
    }
    lappend rows [list $end_name $class $start_name [format %.4f [get_property $path slack]]]
  }
  close $paths_out
  file rename -force $::env(CHECK_PATHS).tmp $::env(CHECK_PATHS)

  set out [open $::env(CHECK_OUT).tmp w]
  puts $out "# level\t$block(top)"
  puts $out "# layout\t[file normalize $::env(CHECK_LAYOUT)]"
  puts $out "# period_ns\t[get_property [get_clocks core_clk] period]"
  puts $out [format "# wns_10_fill\t%.4f" [sta::worst_slack -max]]
  puts $out [join {endpoint class startpoint slack_10_fill slack_6_place slack_7_cts touch_6_place touch_7_cts} \t]
  foreach row $rows {
    puts $out [join [concat $row - - - -] \t]
  }
  close $out
  file rename -force $::env(CHECK_OUT).tmp $::env(CHECK_OUT)
  puts "RESULT endpoints [llength $rows] stage 10_fill worst_ns [format %.4f [sta::worst_slack -max]]"
} else {
  # A stage: the final layout's endpoints and paths as the final session wrote them
  set final_master [dict create]
  set final_path [dict create]
  set final_side [dict create]
  set handle [open $::env(CHECK_PATHS)]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] record first second
    switch $record {
      cell { dict set final_master $first $second }
      path { dict lappend final_path $first $second }
      side { dict lappend final_side $first $second }
      default { error "$::env(CHECK_PATHS): a line does not parse: $line" }
    }
  }
  close $handle

  set handle [open $::env(CHECK_ENDS)]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set header [lsearch -inline -not -glob $lines #*]
  set header_fields [split $header \t]
  set slack_column [lsearch -exact $header_fields slack_$stage]
  set touch_column [lsearch -exact $header_fields touch_$stage]
  if {$slack_column < 0 || $touch_column < 0} {
    error "$::env(CHECK_ENDS) has no columns for $stage"
  }

  # A count of each way in which a later stage changed the final path:
  # a cell added (by its kind), resized or taken out, and a cell added to
  # or taken from another branch of a net that the path drives
  set stage_master [cell_masters]
  proc touches {end_name stage_path} {
    global stage_master final_master final_path final_side
    set counts [dict create]
    set cells [expr {[dict exists $final_path $end_name] ? [dict get $final_path $end_name] : {}}]
    foreach name $cells {
      if {![dict exists $stage_master $name]} {
        dict incr counts added.[added_kind $name]
      } elseif {[dict get $stage_master $name] ne [dict get $final_master $name]} {
        dict incr counts resized
      }
    }
    if {[dict exists $final_side $end_name]} {
      foreach name [lsort -unique [dict get $final_side $end_name]] {
        if {![dict exists $stage_master $name]} {
          dict incr counts side.[added_kind $name]
        }
      }
    }
    if {$stage_path ne {}} {
      set stage_cells [path_cells $stage_path]
      foreach name $stage_cells {
        if {![dict exists $final_master $name]} {
          dict incr counts removed
        }
      }
      foreach name [side_loads $stage_path $stage_cells] {
        if {![dict exists $final_master $name]} {
          dict incr counts side_removed
        }
      }
    }
    if {![dict size $counts]} {
      return -
    }
    set tokens {}
    foreach key [lsort [dict keys $counts]] {
      lappend tokens $key=[dict get $counts $key]
    }
    join $tokens ,
  }

  set rows {}
  set timed 0
  set missing 0
  foreach line $lines {
    if {[string match #* $line] || $line eq $header} {
      continue
    }
    set fields [split $line \t]
    set end_name [lindex $fields 0]
    set pin [find_end $end_name]
    set path {}
    if {$pin eq ""} {
      incr missing
    } else {
      set path [worst_path $pin]
    }
    if {$path eq {}} {
      lset fields $slack_column none
    } else {
      lset fields $slack_column [format %.4f [get_property $path slack]]
      incr timed
    }
    lset fields $touch_column [touches $end_name $path]
    lappend rows [join $fields \t]
  }

  # Stage figures go among the comment lines ahead of the header
  set out [open $::env(CHECK_OUT).tmp w]
  foreach line [lsearch -all -inline -glob $lines #*] {
    puts $out $line
  }
  puts $out [format "# wns_%s\t%.4f" $stage [sta::worst_slack -max]]
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  puts $out "# worst_end_$stage\t[get_full_name [get_property $worst endpoint]]"
  puts $out "# margin_$stage\t[flow::setup_margin [dict get {6_place place 7_cts cts} $stage]]"
  puts $out $header
  puts $out [join $rows \n]
  close $out
  file rename -force $::env(CHECK_OUT).tmp $::env(CHECK_OUT)
  puts [format "RESULT endpoints %d stage %s timed %d missing %d worst_ns %.4f" \
    [llength $rows] $stage $timed $missing [sta::worst_slack -max]]
}
