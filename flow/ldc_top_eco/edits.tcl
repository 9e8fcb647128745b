# Netlist edits of the ECO and the bookkeeping of what it changes

namespace eval eco {
  variable directory [file dirname [info script]]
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
  eco::touch $net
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
    }
  }
  return $swept
}

# New cells start at the mean of the pins they connect to
proc eco::seed_locations {} {
  variable added
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach name $added {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ($pass > 0 && [$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco::seeded $name])} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [$other getAvgXY] ok x y
          if {$ok} {
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] ok x y
          if {$ok} {
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set ::eco::seeded $name 1
      }
    }
  }
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "NONE"} {
      error "eco: no place for $name"
    }
  }
}
set ::eco::seeded [dict create]
set ::eco::registers {}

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

# Repairs may size and buffer only what the ECO made or rewired. The clock,
# reset and scan enable nets of new registers gain a pin and nothing else, so
# they are kept from repair too: buffering the scan enable net cost an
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
  set open [dict create]
  foreach name $touched {
    dict set open $name 1
  }
  foreach name $guarded {
    dict unset open $name
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $open [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

proc eco::cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc eco::note_added {before} {
  variable added
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $name
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          eco::touch [$iterm getNet]
        }
      }
    }
  }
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
  foreach name $touched {
    puts $list $name
  }
  close $list
  puts [exec python3 $::eco::directory/../lib/spef_filter.py $spef $filtered.nets $filtered]
  read_spef $filtered
}
