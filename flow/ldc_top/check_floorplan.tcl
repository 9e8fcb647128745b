# Floorplan, pin, layer and scan checks of the top level on a placed DEF, run in OpenROAD

set results {}

# Open items: rows of the pending list under ldc_top_floorplan_ITEM, as the
# flow check keeps its own
array set pending {}
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
  set file [open $::env(CHECK_PENDING)]
  while {[gets $file line] >= 0} {
    set key [lindex [split [string trim $line]] 0]
    if {[string match ldc_top_floorplan_* $key]} {
      set pending([string range $key 18 end]) 1
    }
  }
  close $file
}

# CHECK_SKIP names items that another run of this check judges, with the
# reason in CHECK_SKIP_REASON. A failed item that is pending is printed OPEN
# and not counted as failed.
proc check {name ok detail} {
  global results pending
  if {[info exists ::env(CHECK_SKIP)] && $name in $::env(CHECK_SKIP)} {
    puts [format "%-5s %-22s %s; not judged here: %s" SKIP $name $detail $::env(CHECK_SKIP_REASON)]
    return
  }
  if {!$ok && [info exists pending($name)]} {
    puts [format "%-5s %-22s %s (pending: ldc_top_floorplan_%s)" OPEN $name $detail $name]
    return
  }
  if {$ok && [info exists pending($name)]} {
    append detail " (the pending row ldc_top_floorplan_$name can go)"
  }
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

# Largest channel that the plan allows, in um
set max_channel 25.0
namespace eval top {}

if {[catch {

set partitions {}
set srams {}
set cells {}
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $block(partition_master)} {
    lappend partitions $inst
  } elseif {$master eq $block(retbuf_master)} {
    lappend srams $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# Partitions two by two, all R0, u_cam0 north-west to u_cam3 south-east
set faults {}
if {[llength $partitions] != 4} {
  lappend faults "[llength $partitions] partitions"
} else {
  lassign $partitions cam0 cam1 cam2 cam3
  foreach inst $partitions {
    if {[$inst getOrient] ne "R0"} {
      lappend faults "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$inst getName] [$inst getPlacementStatus]"
    }
  }
  foreach {west east} [list $cam0 $cam1 $cam2 $cam3] {
    if {[[$west getBBox] xMax] > [[$east getBBox] xMin]} {
      lappend faults "[$west getName] is not west of [$east getName]"
    }
  }
  foreach {north south} [list $cam0 $cam2 $cam1 $cam3] {
    if {[[$north getBBox] yMin] < [[$south getBBox] yMax]} {
      lappend faults "[$north getName] is not north of [$south getName]"
    }
  }
}
check partitions [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults ", "] : "u_cam0 to u_cam3 two by two, R0, fixed"}]

# Channels: die edges, between the partitions and up to the band's first row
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
set widths {}
if {[llength $partitions] == 4 && $band_bottom ne {}} {
  lappend widths [um [expr {[[$cam0 getBBox] xMin] - [$die xMin]}]] \
    [um [expr {[[$cam1 getBBox] xMin] - [[$cam0 getBBox] xMax]}]] \
    [um [expr {[$die xMax] - [[$cam1 getBBox] xMax]}]] \
    [um [expr {[[$cam2 getBBox] yMin] - [$die yMin]}]] \
    [um [expr {[[$cam0 getBBox] yMin] - [[$cam2 getBBox] yMax]}]] \
    [um [expr {$band_bottom - [[$cam0 getBBox] yMax]}]]
}
set widest [tcl::mathfunc::max 0 {*}$widths]
set narrowest [tcl::mathfunc::min 1 {*}$widths]
check channels [expr {[llength $widths] == 6 && $widest <= $max_channel && $narrowest > 0}] \
  "widths [join [lmap width $widths {format %.2f $width}] {, }] um, at most $max_channel"

# Band utilization: own cells and SRAMs over the core above the partitions
set area 0.0
foreach inst [concat $cells $srams] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set band_area [expr {$band_bottom eq {} ? 0 : [um [$core dx]] * [um [expr {[$core yMax] - $band_bottom}]]}]
set util [expr {$band_area > 0 ? 100.0 * $area / $band_area : 0}]
check utilization [expr {$band_area > 0 && abs($util - $block(target_util)) <= $block(util_tolerance)}] \
  [format "%.1f%% of the band's core (%.2f um high), target %.1f +- %.1f" $util \
    [expr {$band_bottom eq {} ? 0 : [um [expr {[$core yMax] - $band_bottom}]]}] $block(target_util) $block(util_tolerance)]

# Spare cells: kinds, distances, utilization of the band with and without them
source [file join [file dirname [info script]] .. .. scripts check_spares.tcl]
spare_items $util $area

# Return buffer: two SRAMs at the north edge of the band, R0 so that their
# pins face south, either side of the AXI pins, with no cell in the keep-out
set faults {}
set halo [expr {round($block(retbuf_halo) * $dbu)}]
if {[llength $srams] != 2} {
  lappend faults "[llength $srams] return buffer SRAMs"
}
foreach sram $srams {
  set box [$sram getBBox]
  if {[$sram getOrient] ne "R0"} {
    lappend faults "[$sram getName] [$sram getOrient]"
  }
  if {$band_bottom eq {} || [$box yMin] < $band_bottom || [$core yMax] - [$box yMax] > $halo} {
    lappend faults "[$sram getName] is not at the band's north edge"
  }
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend faults "[$inst getName] within $block(retbuf_halo) um of [$sram getName]"
      break
    }
  }
}
check return_buffer [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 3] ", "] : "two SRAMs R0 at the north edge, keep-outs clear"}]

# Pins by edge
set sides {}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend sides [list [$bterm getName] none 0 0]
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side none
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  lappend sides [list [$bterm getName] $side [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set wrong {}
set counts {north 0 west 0 east 0}
foreach item $sides {
  lassign $item name side
  if {[string match axi_* $name]} {
    set want north
  } elseif {[regexp {^pix[0-3]_} $name]} {
    set want east
  } else {
    set want west
  }
  if {$side ne $want} {
    lappend wrong "$name $side"
  } else {
    dict incr counts $side
  }
}
check pin_sides [expr {[llength $sides] > 0 && [llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "off their edge: [lrange $wrong 0 4]" : "AXI north, pixels east, the rest west ([dict get $counts north], [dict get $counts east], [dict get $counts west])"}]

# AXI pins between the return buffer SRAMs, side pins within the band
set faults {}
if {[llength $srams] == 2} {
  set inner_left [um [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] xMax}]]]
  set inner_right [um [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] xMin}]]]
  foreach item $sides {
    lassign $item name side x y
    if {$side eq "north" && ($x < $inner_left || $x > $inner_right)} {
      lappend faults "$name at x $x"
    }
  }
}
foreach item $sides {
  lassign $item name side x y
  if {$side in {west east} && ($band_bottom eq {} || $y < [um $band_bottom])} {
    lappend faults "$name below the band"
  }
}
check pin_places [expr {[llength $srams] == 2 && [llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 3] ", "] : "AXI pins between the SRAMs, side pins beside the band"}]

# Pixel pins north to south: camera 0 first; valid, ready, sof, eot, data[0] to data[23]
set expected {}
foreach camera {0 1 2 3} {
  foreach name {valid ready sof eot} {
    lappend expected pix${camera}_$name
  }
  for {set bit 0} {$bit <= 23} {incr bit} {
    lappend expected "pix${camera}_data\[$bit\]"
  }
}
set east {}
foreach item $sides {
  lassign $item name side x y
  if {$side eq "east"} {
    lappend east [list $name $y]
  }
}
set order [lmap item [lsort -real -decreasing -index 1 $east] {lindex $item 0}]
set first_wrong {}
for {set i 0} {$i < [llength $expected]} {incr i} {
  if {[lindex $order $i] ne [lindex $expected $i]} {
    set first_wrong "place [expr {$i + 1}] holds [lindex $order $i], expected [lindex $expected $i]"
    break
  }
}
check pixel_pin_order [expr {$first_wrong eq {} && [llength $order] == [llength $expected]}] \
  [expr {$first_wrong eq {} ? "[llength $order] pins in the order of the interface" : $first_wrong}]

# Layers: no signal pin or wire above the limit, supply pins on the supply layer
proc top::wire_segments {wire} {
  set segments {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [$piece cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

set top_level [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]
set high {}
set supply_layers {}
foreach bterm [$db_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach segment [top::wire_segments $wire] {
    if {[[lindex $segment 0] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check routing_layers [expr {[lindex $block(signal_layers) end] eq $limit_layer && [llength $high] == 0 && $supply_layers eq [list $limit_supply]}] \
  "signals up to [lindex $block(signal_layers) end] (limit $limit_layer), [llength $high] pins or nets above it, supply pins on $supply_layers (limit $limit_supply)"

# Scan: the top's chains, 0 to 6 on core_clk and 7 on cfg_clk, from
# scan_in[i] through scan flops to scan_out[i]
array set scan_pins {}
foreach name [array names tech scan_twin,*] {
  lassign $tech($name) master scan_in scan_enable scan_out
  set scan_pins($master) [list $scan_in $scan_out]
}
set repeaters [concat $tech(buffers) $tech(inverters) $tech(delay_cells)]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port that a clock net comes from, through repeaters and clock gates
proc clock_root {net} {
  global repeaters tech
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $repeaters} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master in $tech(clock_gates)} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

proc loads_of {net} {
  global repeaters
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current in $seen} {
      continue
    }
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $repeaters} {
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
set chained 0
set broken {}
for {set index 0} {$index < $block(scan_chains)} {incr index} {
  set port [$db_block findBTerm "$block(scan_in)\[$index\]"]
  set goal "$block(scan_out)\[$index\]"
  set want_clock [expr {$index < $block(scan_chains) - 1 ? "core_clk" : "cfg_clk"}]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "$index: no scan input"
    continue
  }
  set net [$port getNet]
  set length 0
  set reached 0
  set clocks {}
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
    set flop [$next getInst]
    lappend clocks [clock_root [[$flop findITerm CLK] getNet]]
    set net [[$flop findITerm [lindex $scan_pins([[$flop getMaster] getName]) 1]] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set clocks [lsort -unique $clocks]
  if {!$reached || $length == 0} {
    lappend broken "$index: stops after $length flops"
  } elseif {$clocks ne [list $want_clock]} {
    lappend broken "$index: clocks $clocks, not $want_clock"
  } else {
    incr chained $length
  }
}
check scan_chains [expr {[llength $broken] == 0 && $chained == $scan_flops && $scan_flops > 0}] \
  "$chained of $scan_flops scan flops on $block(scan_chains) chains, 0 to [expr {$block(scan_chains) - 2}] on core_clk and [expr {$block(scan_chains) - 1}] on cfg_clk[expr {[llength $broken] ? "; [join $broken {, }]" : ""}]"

# Partition chains: scan_in[8c+8+i] reaches partition c's scan_in[i], and its
# scan_out[i] reaches scan_out[8c+8+i]
set faults {}
set joined 0
for {set camera 0} {$camera < [llength $partitions]} {incr camera} {
  set inst [lindex $partitions $camera]
  for {set bit 0} {$bit < 8} {incr bit} {
    set port_bit [expr {8 * $camera + 8 + $bit}]
    set port [$db_block findBTerm "$block(scan_in)\[$port_bit\]"]
    set pin [$inst findITerm "$block(scan_in)\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL" || $pin eq "NULL" || $pin ni [loads_of [$port getNet]]} {
      lappend faults "[$inst getName] scan_in\[$bit\]"
    } else {
      incr joined
    }
    set out [$inst findITerm "$block(scan_out)\[$bit\]"]
    set port [$db_block findBTerm "$block(scan_out)\[$port_bit\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || $port eq "NULL" || $port ni [loads_of [$out getNet]]} {
      lappend faults "[$inst getName] scan_out\[$bit\]"
    } else {
      incr joined
    }
  }
}
check partition_chains [expr {[llength $partitions] == 4 && [llength $faults] == 0}] \
  "$joined of 64 partition scan ends joined to their ports[expr {[llength $faults] ? "; [join [lrange $faults 0 3] {, }]" : ""}]"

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
