# Floorplan checks of the camera partition on a placed DEF, run in OpenROAD

set results {}

proc check {name ok detail} {
  global results
  lappend results $ok
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc fail_run {message} {
  puts "FAIL  run                    $message"
  puts "0 passed, 1 failed"
  exit 1
}

foreach name {TECH_SETUP CHECK_BLOCK_DIR CHECK_DEF CHECK_LIMITS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "$name is not set"
  }
}
foreach path [list $::env(TECH_SETUP) $::env(CHECK_BLOCK_DIR)/setup.tcl $::env(CHECK_DEF) $::env(CHECK_LIMITS)] {
  if {![file readable $path]} {
    fail_run "cannot read $path"
  }
}

# Layers that the specification's limits give
proc limit_of {key} {
  set in_routing 0
  set file [open $::env(CHECK_LIMITS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*\[(.*)\]} $line -> section]} {
      set in_routing [expr {$section eq "routing"}]
    } elseif {$in_routing && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]+)\"" $line -> value]} {
      close $file
      return $value
    }
  }
  close $file
  error "no $key under \[routing\] in $::env(CHECK_LIMITS)"
}

if {[catch {
  set limit_layer [limit_of top_layer]
  set limit_supply [limit_of top_supply_layer]
  source $::env(TECH_SETUP)
  source $::env(CHECK_BLOCK_DIR)/setup.tcl
  read_lef $tech(tech_lef)
  read_lef $tech(cell_lef)
  foreach master $block(macros) {
    read_lef $tech(sram_dir)/lef/$master.lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  fail_run "reading the design: $message"
}

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$db_block getDieArea]
set core [$db_block getCoreArea]
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

if {[catch {

# Utilization, cells and macros over the core
set area 0.0
set cells {}
set macros {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set util [expr {100.0 * $area / $core_area}]
check utilization [expr {abs($util - $block(target_util)) <= $block(util_tolerance)}] \
  [format "%.1f%% of the core, target %.1f +- %.1f" $util $block(target_util) $block(util_tolerance)]

# Spare cells: kinds, distances, utilization with and without them
source [file join [file dirname [info script]] check_spares.tcl]
spare_items $util $area

# Outline at the aspect ratio of the settings
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
check outline [expr {abs($ratio / $block(aspect_ratio) - 1.0) <= 0.02}] \
  [format "die %.2f x %.2f um, %.3f:1, set %.2f:1 within 2%%" $width $height $ratio $block(aspect_ratio)]

# Macro keep-outs: no cell within the halo, no macro over another
set halo [expr {round($block(bank_halo) * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box2 xMax] > [$box xMin] && [$box2 xMin] < [$box xMax] && [$box2 yMax] > [$box yMin] && [$box2 yMin] < [$box yMax]} {
      incr intruders
    }
  }
}
check macro_keepout [expr {$intruders == 0}] "$intruders overlaps within $block(bank_halo) um of [llength $macros] macros"

# Macros by master, then by name
proc by_master {master} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set banks [by_master $block(bank_master)]
set meshes [by_master $block(mesh_master)]
check macro_count [expr {[llength $banks] == 4 && [llength $meshes] == 1}] \
  "[llength $banks] banks, [llength $meshes] mesh buffers"
if {[llength $banks] == 4 && [llength $meshes] == 1} {
  lassign $banks bank0 bank1 bank2 bank3
  set mesh [lindex $meshes 0]
  set faults {}
  foreach {inst orient} [list $bank0 R0 $bank1 R0 $bank2 MX $bank3 MX $mesh MX] {
    if {[$inst getOrient] ne $orient} {
      lappend faults "[$inst getName] [$inst getOrient]"
    }
  }
  set lower [expr {max([[$bank2 getBBox] yMax], [[$bank3 getBBox] yMax])}]
  set upper [expr {min([[$bank0 getBBox] yMin], [[$bank1 getBBox] yMin])}]
  if {$lower > $upper} {
    lappend faults "banks 2 and 3 are not south of banks 0 and 1"
  }
  if {[[$mesh getBBox] yMin] < [expr {max([[$bank0 getBBox] yMax], [[$bank1 getBBox] yMax])}]} {
    lappend faults "mesh buffer is not north of the upper strip"
  }
  check macro_orientation [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults ", "] : "banks 0,1 R0, banks 2,3 MX south, mesh MX"}]

  # Openings beside the upper strip: its ends and the gap between the banks
  set left [lsort -integer [list [[$bank0 getBBox] xMin] [[$bank1 getBBox] xMin]]]
  set right [lsort -integer [list [[$bank0 getBBox] xMax] [[$bank1 getBBox] xMax]]]
  set gap [expr {[um [lindex $left 1]] - [um [lindex $right 0]]}]
  set ends [expr {[um [lindex $left 0]] - [um [$core xMin]] + [um [$core xMax]] - [um [lindex $right 1]]}]
  set opening [expr {max(0.0, $gap) + $ends}]
  check opening [expr {$opening >= $block(min_opening)}] \
    [format "%.2f um beside the upper strip, at least %.1f" $opening $block(min_opening)]

  # Macros on the manufacturing grid and on the site and row grid
  set grid [expr {round($tech(mfg_grid) * $dbu)}]
  set site [expr {round($tech(site_width) * $dbu)}]
  set row [expr {round($tech(row_height) * $dbu)}]
  set off 0
  foreach inst [concat $banks $meshes] {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid
        || ([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
      incr off
    }
  }
  check macro_grid [expr {$off == 0}] "$off macros off the grid"
}

# Signal pins on the north edge, supply pins on the supply layer
set wrong {}
set high {}
set supply_pins {}
set signal_pins 0
set top_layer [lindex $block(signal_layers) end]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$db_block getBTerms] {
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$kind eq "POWER" || $kind eq "GROUND"} {
        lappend supply_pins [[$box getTechLayer] getName]
        if {[[$box getTechLayer] getName] ne $limit_supply} {
          lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
        }
        continue
      }
      incr signal_pins
      if {[$box yMax] != [$die yMax]} {
        lappend wrong [$bterm getName]
      }
      if {$level > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
check pin_sides [expr {[llength $wrong] == 0 && $signal_pins > 0}] \
  [expr {[llength $wrong] ? "off the north edge: [lrange $wrong 0 4]" : "$signal_pins signal pins on the north edge"}]

# Routing layers: settings and any wires already in the DEF
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
check routing_layers [expr {$top_layer eq $limit_layer && [llength $high] == 0 && [llength $supply_pins] > 0}] \
  "signals up to $top_layer (limit $limit_layer), [llength $high] pins or nets above it, supply pins on [lsort -unique $supply_pins]"

# Scan chains: scan_in[i] through scan flops to scan_out[i]
array set scan_pins {}
foreach name [array names tech scan_twin,*] {
  lassign $tech($name) master scan_in scan_enable scan_out
  set scan_pins($master) [list $scan_in $scan_out]
}
set repeaters [concat $tech(buffers) $tech(inverters) $tech(delay_cells)]

# Loads of a net, through repeaters
proc loads_of {net} {
  global repeaters
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[lsearch -exact $seen $current] >= 0} {
      continue
    }
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $repeaters [[$inst getMaster] getName]] >= 0} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if {[info exists scan_pins([[$inst getMaster] getName])]} {
    incr scan_flops
  }
}
set complete 0
set chained 0
set broken {}
for {set index 0} {$index < $block(scan_chains)} {incr index} {
  set port [$db_block findBTerm "$block(scan_in)\[$index\]"]
  set goal "$block(scan_out)\[$index\]"
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "$index: no scan input"
    continue
  }
  set net [$port getNet]
  set length 0
  set reached 0
  while {$length <= $scan_flops} {
    set next NULL
    foreach load [loads_of $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq $goal} {
          set reached 1
        }
        continue
      }
      set master [[[$load getInst] getMaster] getName]
      if {[info exists scan_pins($master)] && [[$load getMTerm] getName] eq [lindex $scan_pins($master) 0]} {
        set next $load
      }
    }
    if {$reached || $next eq "NULL"} {
      break
    }
    incr length
    set net [[[$next getInst] findITerm [lindex $scan_pins([[[$next getInst] getMaster] getName]) 1]] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$reached && $length > 0} {
    incr complete
    incr chained $length
  } else {
    lappend broken "$index: stops after $length flops"
  }
}
check scan_chains [expr {$complete == $block(scan_chains) && $chained == $scan_flops}] \
  "$complete of $block(scan_chains) chains whole, $chained of $scan_flops scan flops on them[expr {[llength $broken] ? "; [join $broken {, }]" : ""}]"

} message]} {
  fail_run "checking: $message"
}

set passed 0
set failed 0
foreach ok $results {
  if {$ok} { incr passed } else { incr failed }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
