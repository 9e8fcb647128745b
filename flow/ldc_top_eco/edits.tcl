# Netlist edits of the ECO and the bookkeeping of what it changes

namespace eval eco {
  variable directory [file dirname [info script]]
  variable resized {}
  variable start {}
  variable guarded {}
  variable added {}
  variable touched {}
  variable dropped {}
  variable swept {}
}

# Start cells: master, place and status
proc eco::record_start {} {
  variable start
  set start [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}

proc eco::escaped {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

proc eco::find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "eco: no master $name"
}

proc eco::find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco::find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [eco::escaped $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco::touch {net} {
  variable touched
  if {[$net getName] ni $touched} {
    lappend touched [$net getName]
  }
}

proc eco::add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [eco::escaped $name]]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  dict set ::eco::created [$net getName] 1
  eco::touch $net
  return $net
}

# A new gate that reads a start net hangs on a tap buffer beside the net's
# driver, so that the start net gains one load and stays as it was routed
# and repaired. Left to the repair, the start net of the error count was cut
# into three buffers for a new load 1 mm away, and an unchanged path missed
# setup by 0.02 ns in flat timing.
proc eco::tap {net} {
  global tech
  set name [$net getName]
  if {[dict exists $::eco::taps $name]} {
    return [dict get $::eco::taps $name]
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    return $net
  }
  set index [dict size $::eco::taps]
  set tap [eco::add_inst eco_tap_$index $::eco::tap_cell]
  set tap_net [eco::add_net eco_tap_${index}_net]
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $tap_net
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] ok x y
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] ok x y
  }
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  dict set ::eco::taps $name $tap_net

  # A start net at the fan-out limit hands its farthest load to the tap
  if {[eco::loads $net] > $::eco::max_fanout} {
    set farthest NULL
    set distance -1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $tap} {
        continue
      }
      lassign [$iterm getAvgXY] ok load_x load_y
      set length [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$ok && $length > $distance} {
        set farthest $iterm
        set distance $length
      }
    }
    $farthest disconnect
    $farthest connect $tap_net
    lappend ::eco::handed "[[$farthest getInst] getName]/[[$farthest getMTerm] getName]"
  }
  return $tap_net
}

proc eco::add_inst {name master} {
  variable added
  set inst [odb::dbInst_create [ord::get_db_block] [eco::find_master $master] [eco::escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists"
  }
  lappend added [$inst getName]
  return $inst
}

# A new register is the scan twin of its master, next to the register that
# it follows in the chain
proc eco::add_register {name master mate} {
  global tech
  set twin [lindex $tech(scan_twin,$master) 0]
  set inst [eco::add_inst $name $twin]
  lappend ::eco::registers $name
  $inst setLocation {*}[[eco::find_inst $mate] getLocation]
  $inst setPlacementStatus PLACED
}

proc eco::connect {inst_name pin net_name} {
  set inst [eco::find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $inst_name/$pin is connected"
  }
  set net [eco::find_net $net_name]
  if {[lsearch -exact $::eco::added [$inst getName]] >= 0 && [lsearch -exact $::eco::registers $inst_name] < 0
      && [$iterm isInputSignal] && ![dict exists $::eco::created [$net getName]]} {
    set net [eco::tap $net]
  }
  $iterm connect $net
  eco::touch $net
  if {[lsearch -exact $::eco::registers $inst_name] >= 0 && $pin in {CLK RESET_B SCE}} {
    lappend ::eco::guarded [$net getName]
  }
}

proc eco::disconnect {inst_name pin} {
  variable dropped
  set iterm [[eco::find_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  $iterm disconnect
  eco::touch $net
  lappend dropped [$net getName]
}

# Loads of a net, antenna diodes aside
proc eco::loads {net} {
  global tech
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $tech(antenna_cell)} {
      incr count
    }
  }
  return $count
}

# Gates whose outputs no longer reach a load go, back through their inputs.
# Registers, clock gates and macros stay.
proc eco::sweep {} {
  global tech
  variable dropped
  variable swept
  variable touched
  set block [ord::get_db_block]
  set queue $dropped
  while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [eco::loads $net] > 0} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL"} {
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential] || [$master getName] in $tech(clock_gates)} {
        continue
      }
      set dead 1
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
            && [eco::loads [$iterm getNet]] > 0} {
          set dead 0
        }
      }
      if {!$dead} {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
          lappend queue [$input getName]
          eco::touch $input
        }
      }
      lappend swept [$driver getName]
      odb::dbInst_destroy $driver
    }
    set name [$net getName]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    if {[llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      set touched [lsearch -all -inline -not -exact $touched $name]
      lappend ::eco::destroyed $name
    }
  }
  return $swept
}

# New cells are placed by relaxation: each moves to the mean of its nets'
# centres, every net counting once and the placed pins of start cells, macros
# and ports holding still, until the places settle. A first place comes from
# whatever the cell connects to that is placed already.
proc eco::net_centre {net inst positions} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach other [$net getITerms] {
    set other_inst [$other getInst]
    if {$other_inst eq $inst} {
      continue
    }
    set name [$other_inst getName]
    if {[dict exists $positions $name]} {
      lassign [dict get $positions $name] x y
    } elseif {[$other_inst getPlacementStatus] ne "NONE"} {
      lassign [$other getAvgXY] ok x y
      if {!$ok} {
        continue
      }
    } else {
      continue
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc eco::relaxed_place {inst positions} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set centre [eco::net_centre $net $inst $positions]
    if {$centre ne {}} {
      set sum_x [expr {$sum_x + [lindex $centre 0]}]
      set sum_y [expr {$sum_y + [lindex $centre 1]}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc eco::seed_locations {} {
  variable added
  set block [ord::get_db_block]
  set cells {}
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "NONE"} {
      lappend cells $inst
    }
  }
  set positions [dict create]
  for {set pass 0} {$pass < 60} {incr pass} {
    set shift 0.0
    foreach inst $cells {
      set place [eco::relaxed_place $inst $positions]
      if {$place eq {}} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $positions $name]} {
        lassign [dict get $positions $name] x y
        set shift [expr {max($shift, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
      } else {
        set shift 1e9
      }
      dict set positions $name $place
    }
    if {$shift < 1000} {
      break
    }
  }
  foreach inst $cells {
    set name [$inst getName]
    if {![dict exists $positions $name]} {
      error "eco: no place for $name"
    }
    lassign [dict get $positions $name] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
  puts "FLOW eco placed [llength $cells] new cells after $pass relaxation passes"
}

set ::eco::seeded [dict create]
set ::eco::registers {}
set ::eco::destroyed {}
set ::eco::created [dict create]
set ::eco::taps [dict create]
set ::eco::tap_cell sg13g2_buf_2
set ::eco::max_fanout 8
set ::eco::handed {}

# Start cells stay where they are while new ones are legalized
proc eco::freeze_start {} {
  variable start
  set block [ord::get_db_block]
  dict for {name record} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus FIRM
    }
  }
}

proc eco::release_start {} {
  variable start
  set block [ord::get_db_block]
  dict for {name record} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $record 4]
    }
  }
}

# Repairs may size and buffer only the cells and nets that the ECO made.
# Start nets gain a tap buffer or a new register's pin and nothing else, and
# stay as they are: buffering the scan enable net for a new register cost an
# unrelated path into a partition 0.24 ns.
proc eco::protect_start {} {
  variable start
  variable touched
  variable guarded
  set block [ord::get_db_block]
  dict for {name record} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  set open $::eco::created
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $open [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

proc eco::cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

proc eco::note_added {before} {
  variable added
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set new [expr {![dict exists $before $name]}]
    if {!$new && [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend ::eco::resized $name
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          eco::touch [$iterm getNet]
        }
      }
    }
    if {$new} {
      lappend added $name
      incr count
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          eco::touch [$iterm getNet]
        }
      }
    }
  }
  return $count
}

# Wires of every net whose pins changed, or whose cells were placed anew
proc eco::destroy_wires {} {
  variable touched
  set block [ord::get_db_block]
  set count 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Cells added, removed and moved against the start, for the stage summary
proc eco::report {stage} {
  variable start
  variable added
  variable swept
  variable touched
  set block [ord::get_db_block]
  set masters [dict create]
  set present 0
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      incr present
      dict incr masters [[$inst getMaster] getName]
    }
  }
  set moved {}
  set resized {}
  dict for {name record} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $record 1 3]} {
      lappend moved "$name [[$inst getMaster] getName] from [lrange $record 1 3] to [$inst getLocation] [$inst getOrient]"
    }
    if {[[$inst getMaster] getName] ne [lindex $record 0]} {
      lappend resized "$name [lindex $record 0] to [[$inst getMaster] getName]"
    }
  }
  set out [open $flow::reports/$stage.eco.rpt w]
  puts $out "cells_added $present"
  puts $out "cells_removed [llength $swept]"
  puts $out "start_cells_moved [llength $moved]"
  puts $out "start_cells_resized [llength $resized]"
  puts $out "nets_touched [llength $touched]"
  foreach pin $::eco::handed {
    puts $out "handed $pin"
  }
  dict for {master count} $masters {
    puts $out "added $master $count"
  }
  foreach name $swept {
    puts $out "removed $name"
  }
  foreach line $moved {
    puts $out "moved $line"
  }
  foreach line $resized {
    puts $out "resized $line"
  }
  close $out
  puts "FLOW $stage eco cells_added $present cells_removed [llength $swept] start_cells_moved [llength $moved] start_cells_resized [llength $resized] nets_touched [llength $touched]"
}

# The start's extraction for the nets that the ECO left alone
proc eco::start_parasitics {spef filtered} {
  variable touched
  set list [open $filtered.nets w]
  foreach name [concat $touched $::eco::destroyed] {
    puts $list $name
  }
  close $list
  puts [exec python3 $::eco::directory/../lib/spef_filter.py $spef $filtered.nets $filtered]
  read_spef $filtered
}

# A later stage takes the start cells and the nets that the ECO touched from
# the dont-touch marks of the ECO stage, which the database keeps
proc eco::recall_start {} {
  variable start
  variable touched
  set start [dict create]
  set touched {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
      lappend touched [$net getName]
    }
  }
}

# Extraction with the kit's rules, read as sign-off reads it: capacitance
# 12% up at the slow corner and 12% down at the fast one, with no net derate
proc eco::corner_parasitics {prefix} {
  global tech
  extract_parasitics -ext_model_file $tech(rcx_rules)
  write_spef $prefix.typ.spef
  set in [open $prefix.typ.spef]
  set text [read $in]
  close $in
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "eco: no '*C_UNIT 1 PF' line in $prefix.typ.spef"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set out [open $prefix.$corner.spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    read_spef -corner $corner $prefix.$corner.spef
  }
  set_timing_derate -early -net_delay 1.0
  set_timing_derate -late -net_delay 1.0
}
