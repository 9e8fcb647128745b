# Stage: scan chains stitched by location
#
# Flops are grouped by clock root and edge, and each group gets a share of the
# chains by its size. A group is cut into horizontal bands of equal count, one
# chain each, and a chain snakes through its band in stripes. No chain ends on
# a flop that looks like the first stage of a synchronizer.

source [file dirname [info script]]/common.tcl
flow::open_stage 4_spares

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stripe_height [expr {4 * $tech(row_height)}]

# Scan pins of each scan master
array set scan_pins {}
foreach name [array names tech scan_twin,*] {
  lassign $tech($name) master scan_in scan_enable scan_out
  set scan_pins($master) [list $scan_in $scan_enable $scan_out]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pass_through {master} {
  global tech
  if {[lsearch -exact $tech(buffers) $master] >= 0} {
    return {A 0}
  }
  if {[lsearch -exact $tech(inverters) $master] >= 0} {
    return {A 1}
  }
  if {[lsearch -exact $tech(clock_gates) $master] >= 0} {
    return {CLK 0}
  }
  return {}
}

# Walks back through buffers, inverters and clock gates to a port or a cell
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set through [pass_through [[$inst getMaster] getName]]
    if {$through eq {}} {
      return [list cell [$inst getName] $inverted]
    }
    lassign $through pin flips
    set inverted [expr {$inverted ^ $flips}]
    set net [[$inst findITerm $pin] getNet]
  }
  return [list none unknown $inverted]
}

proc clock_class {inst} {
  set clock [[$inst findITerm CLK] getNet]
  join [source_of $clock] :
}

# Ends that a crossing check would take for a synchronizer's first stage:
# data or reset straight from a port, data from another clock, or a name
proc unfit_end {inst class} {
  global block clock_of
  foreach pattern $block(sync_patterns) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  foreach pin {D RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [source_of [$iterm getNet]] kind name
    if {$kind eq "port"} {
      return 1
    }
    if {$pin eq "D" && $kind eq "cell" && [info exists clock_of($name)] && $clock_of($name) ne $class} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Flops by clock class
array set members {}
array set clock_of {}
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists scan_pins($master)]} {
    continue
  }
  set class [clock_class $inst]
  set clock_of([$inst getName]) $class
  lappend members($class) $inst
}
set classes [lsort -command {apply {{a b} {
  global members
  expr {[llength $members($b)] - [llength $members($a)]}
}}} [array names members]]
set total 0
foreach class $classes {
  incr total [llength $members($class)]
}
set chain_count $block(scan_chains)
if {[llength $classes] > $chain_count} {
  error "scan_stitch: [llength $classes] clock classes for $chain_count chains"
}

# Chains per class by size, largest remainder first
array set share {}
set given 0
set remainders {}
foreach class $classes {
  set exact [expr {double($chain_count) * [llength $members($class)] / $total}]
  set share($class) [expr {max(1, int(floor($exact)))}]
  incr given $share($class)
  lappend remainders [list $class [expr {$exact - floor($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  incr share([lindex $item 0])
  incr given
}
if {$given != $chain_count} {
  error "scan_stitch: could not share $chain_count chains over [llength $classes] clock classes"
}

# Bands north to south, each a snake in stripes
set chains {}
foreach class $classes {
  set placed {}
  foreach inst $members($class) {
    lappend placed [concat [list $inst] [centre $inst]]
  }
  set placed [lsort -real -decreasing -index 2 $placed]
  set bands $share($class)
  set size [llength $placed]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $size / $bands}]
    set last [expr {($band + 1) * $size / $bands - 1}]
    set keyed {}
    foreach item [lrange $placed $first $last] {
      lassign $item inst x y
      set stripe [expr {int(floor($y / $stripe_height))}]
      set along [expr {$stripe % 2 ? -$x : $x}]
      lappend keyed [list $inst $stripe $along]
    }
    set ordered [lsort -command {apply {{a b} {
      if {[lindex $a 1] != [lindex $b 1]} {
        return [expr {[lindex $b 1] - [lindex $a 1]}]
      }
      expr {[lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2]}
    }}} $keyed]
    set flops {}
    foreach item $ordered {
      lappend flops [lindex $item 0]
    }

    # Move the last fit flop to the end
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
      if {![unfit_end [lindex $flops $index] $class]} {
        break
      }
    }
    if {$index < 0} {
      error "scan_stitch: no flop of class $class may end a chain"
    }
    set end [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $end]]
    lappend chains [list $class $flops]
  }
}

# Wiring
proc port_net {name} {
  global db_block
  set port [$db_block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $db_block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global db_block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $db_block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# A scan output port was tied off in the RTL: drop the tie cell once unused
proc free_output {name} {
  global db_block
  set port [$db_block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    return $port
  }
  $port disconnect
  if {[llength [$net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
    }
  }
  return $port
}

set out [open $flow::reports/scan_chains.txt w]
puts $out [format "%-6s %-7s %-40s %-30s %s" chain length class first last]
set index 0
foreach chain $chains {
  lassign $chain class flops
  set net [port_net "$block(scan_in)\[$index\]"]
  foreach inst $flops {
    lassign $scan_pins([[$inst getMaster] getName]) scan_in scan_enable scan_out
    set iterm [$inst findITerm $scan_in]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    set net [output_net $inst $scan_out]
  }
  set port [free_output "$block(scan_out)\[$index\]"]
  $port connect $net
  puts $out [format "%-6d %-7d %-40s %-30s %s" $index [llength $flops] $class \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $out
puts "FLOW scan_stitch [llength $chains] chains over $total flops in [llength $classes] clock classes"

flow::save_stage 5_stitch
