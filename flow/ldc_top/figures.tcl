# Figures of the top level for the stage summaries

namespace eval top {}

# Own cells and SRAMs over the band's core, the utilization of the plan. Cells
# in the middle channel's rows count, but the channel's area does not.
proc top::band_figures {} {
  global block
  set db_block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band_bottom {}
  foreach row [$db_block getRows] {
    if {[string match CHANNEL_ROW_* [$row getName]]} {
      continue
    }
    set y [[$row getBBox] yMin]
    if {$band_bottom eq {} || $y < $band_bottom} {
      set band_bottom $y
    }
  }
  set core [$db_block getCoreArea]
  set band_area [expr {double([$core dx]) * ([$core yMax] - $band_bottom) / $dbu / $dbu}]
  set count 0
  set area 0.0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getName] eq $block(partition_master)} {
      continue
    }
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  list $count $area $band_area [expr {($band_bottom > 0 ? [$core yMax] - $band_bottom : 0) / double($dbu)}]
}

proc top::report_band {stage} {
  lassign [top::band_figures] count area band_area band_height
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "FLOW %s band own_cells %d own_area_um2 %.0f band_core_um2 %.0f band_util %.1f die %.2f x %.2f band_core_height %.2f" \
    $stage $count $area $band_area [expr {100.0 * $area / $band_area}] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $band_height]
}

# Clock tree delay inside a partition, from its Liberty view at the slew at
# its clock pin (min_clock_tree_path or max_clock_tree_path, rising)
proc top::tree_delay {lib_file pin_name kind slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  set arc [string first "timing_type : $kind" $text $start]
  if {$start < 0 || $arc < 0} {
    error "no $kind at pin $pin_name in $lib_file"
  }
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Clock arrival at the band's registers against the partitions' registers
# (pin arrival plus the tree inside), late at the slow corner and early at
# the fast one, as both corners are loaded
proc top::report_latency {stage} {
  global tech block
  set clock_pin core_clk
  set lines {}
  foreach {corner kind property slew_property} {
    slow max_clock_tree_path arrival_max_rise slew_max
    fast min_clock_tree_path arrival_min_rise slew_min_rise
  } {
    set band {}
    set srams {}
    foreach pin [get_pins -hierarchical */CLK] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] getName] ni $tech(scan_flops) && [[$inst getMaster] getName] ni $tech(flops)} {
        continue
      }
      if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
        continue
      }
      lappend band [get_property $pin $property]
    }
    foreach pin [get_pins -hierarchical */A_CLK] {
      lappend srams [get_property $pin $property]
    }
    set mean [expr {[tcl::mathop::+ {*}$band] / [llength $band]}]
    set line [format "FLOW %s latency %s band %d registers %.3f %.3f %.3f (min mean max); return buffer %s" \
      $stage $corner [llength $band] [tcl::mathfunc::min {*}$band] $mean [tcl::mathfunc::max {*}$band] \
      [join [lmap value $srams {format %.3f $value}] " "]]
    foreach inst [lsort [lmap cell [get_cells -filter "ref_name == $block(partition_master)"] {get_full_name $cell}]] {
      set pin [get_pins $inst/$clock_pin]
      set arrival [get_property $pin $property]
      set inside [top::register_latency [flow::macro_view $block(partition_master) lib $corner] $clock_pin $kind \
        [get_property $pin $slew_property]]
      append line [format "; %s %.3f + %.3f = %.3f" $inst $arrival $inside [expr {$arrival + $inside}]]
    }
    puts $line
  }
}

# Late clock arrival at the slow corner: the band's registers against each
# partition's registers (pin arrival plus the mean latency of its
# registers, which the view gives late as the constraints derate it)
proc top::band_arrival {} {
  global tech
  set band {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] getName] ni $tech(scan_flops) && [[$inst getMaster] getName] ni $tech(flops)} {
      continue
    }
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      continue
    }
    lappend band [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$band] / [llength $band]}
}

proc top::partition_arrival {inst} {
  global block
  set clock_pin core_clk
  set view [flow::macro_view $block(partition_master) lib slow]
  set pin [get_pins $inst/$clock_pin]
  expr {[get_property $pin arrival_max_rise] + [top::register_latency $view $clock_pin max_clock_tree_path \
    [get_property $pin slew_max]]}
}

# Mean clock latency of a partition's registers behind its clock pin, as the
# view's comment gives it at zero slew, plus what the pin's slew adds to the
# view's clock tree path. The view's own tree paths reach the latest sink,
# 0.17 ns after the registers' mean at the slow corner on one layout.
proc top::register_latency {view clock_pin kind slew} {
  set file [open $view]
  set head [gets $file]
  close $file
  if {![regexp {register clock latency mean ([0-9.]+) ns} $head -> mean]} {
    error "$view gives no register clock latency"
  }
  expr {$mean + [top::tree_delay $view $clock_pin $kind $slew] - [top::tree_delay $view $clock_pin $kind 0.0]}
}

# Buffers at the driver of each partition's clock net, which keep driving its
# long wire, until the partition's registers meet the band's mean arrival or
# the next buffer would overshoot
proc top::balance_partitions {} {
  global block
  set added 0
  foreach inst [lsort [lmap cell [get_cells -filter "ref_name == $block(partition_master)"] {get_full_name $cell}]] {
    for {set step 0} {$step < $block(partition_clock_buffers)} {incr step} {
      set early [expr {[top::band_arrival] + $block(partition_clock_offset) - [top::partition_arrival $inst]}]
      if {$early < $block(partition_clock_step) / 2.0} {
        break
      }
      set load [sta::sta_to_db_pin [get_pins $inst/core_clk]]
      set net [$load getNet]
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set origin [$driver getLocation]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
      set buffer [insert_buffer -net [$net getName] -buffer_cell $block(partition_clock_buffer) -location $location \
        -buffer_name ${inst}_clock_delay -net_name ${inst}_clock_delay]
      incr added
      estimate_parasitics -placement
    }
    puts [format "FLOW eco %s registers %+.3f ns against the band's mean, slow" $inst \
      [expr {[top::partition_arrival $inst] - [top::band_arrival]}]]
  }
  return $added
}

# Mean late clock arrival at the slow corner of one output slice's registers
proc top::slice_arrival {slice} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[regexp "^g_slice\\\\?\\\[$slice\\\\?\\\]\\." [$inst getName]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "no register of g_slice\[$slice\]"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Buffers ahead of the clock leaves of each output slice until its registers
# meet the band's mean arrival, less block(slice_clock_offset), or the next
# buffer would overshoot. A slice's port budgets count from the mean, and the
# tree clocks the slices at the band's east end early, which the ready
# input's paths pay for.
proc top::balance_slices {} {
  global block
  set added 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set slice 0} {$slice < 4} {incr slice} {
    for {set step 0} {$step < $block(slice_clock_buffers)} {incr step} {
      set early [expr {[top::band_arrival] + $block(slice_clock_offset) - [top::slice_arrival $slice]}]
      if {$early < $block(slice_clock_step) / 2.0} {
        break
      }
      # Leaf nets of the slice's registers
      set leaves {}
      foreach pin [get_pins -hierarchical */CLK] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[regexp "^g_slice\\\\?\\\[$slice\\\\?\\\]\\." [[$iterm getInst] getName]]} {
          dict set leaves [[$iterm getNet] getName] 1
        }
      }
      foreach leaf [dict keys $leaves] {
        set net [[ord::get_db_block] findNet $leaf]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set origin [[$iterm getInst] getLocation]
          }
        }
        set location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
        insert_buffer -net $leaf -buffer_cell $block(slice_clock_buffer) -location $location \
          -buffer_name slice_clock_delay -net_name slice_clock_delay
        incr added
      }
      estimate_parasitics -placement
    }
    puts [format "FLOW eco g_slice\[%d\] registers %+.3f ns against the band's mean, slow" $slice \
      [expr {[top::slice_arrival $slice] - [top::band_arrival]}]]
  }
  return $added
}
