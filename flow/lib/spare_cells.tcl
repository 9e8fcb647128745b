# Stage: spare modules, after global placement
#
# The plan's section on spare cells gives the module, the count and the
# distance. The stage runs after global placement, so that the modules can
# follow the registers, and before the scan stitch, the design repair and the
# clock tree, so that the spare flops are stitched into the chains, the reset
# and scan-enable nets are buffered with them inside the fan-out limit, and
# the tree reaches them.
#
# Each module stands where the registers of its region gather: the modules
# of a region are shared out by its register count, and their places are the
# centres of a k-means clustering of the region's registers. Gate inputs and
# flop D inputs go to the module's own tie cells, no more than
# block(spare_tie_fanout) pins a tie; outputs stay open. Spare flops take the
# clock port, reset net and scan enable of their cluster's registers. Gates
# and ties are fixed and dont_touch; flops are fixed only, since a dont_touch
# flop stops the clock-tree builder.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/spares.tcl
flow::open_stage 4_gplace

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height $tech(row_height)
set site_width $tech(site_width)

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "spare_cells: no master $name"
}

spares::build_grid
set registers [spares::registers]
if {[llength $registers] == 0} {
  error "spare_cells: no registers"
}

# Registers by region
array set members {}
foreach reg $registers {
  set cell [spares::cell_at {*}[spares::centre $reg]]
  if {$cell eq {} || ![info exists spares::region($cell)]} {
    continue
  }
  lappend members($spares::region($cell)) $reg
}
set counted 0
foreach r [array names members] {
  incr counted [llength $members($r)]
}

# Modules of each region, by register count, at least one a region that has
# block(spare_min_registers) registers or more (largest remainder)
set total $block(spare_modules)
set shares {}
foreach r [lsort -integer [array names members]] {
  set n [llength $members($r)]
  if {$n < $block(spare_min_registers)} {
    continue
  }
  set exact [expr {double($total) * $n / $counted}]
  lappend shares [list $r [expr {max(1, int(floor($exact)))}] [expr {$exact - floor($exact)}]]
}
set given 0
foreach share $shares {
  incr given [lindex $share 1]
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set k 0} {$given < $total && $k < [llength $shares]} {incr k} {
  lset shares $k 1 [expr {[lindex $shares $k 1] + 1}]
  incr given
}

# k-means of a region's registers: centres start at registers spread along
# the region in name-independent order (sorted by place), then move to the
# mean of their cluster; the cluster of each register is returned too
proc kmeans {regs k} {
  set points {}
  foreach reg $regs {
    lappend points [concat [spares::centre $reg] [list $reg]]
  }
  set points [lsort -real -index 0 [lsort -real -index 1 $points]]
  set n [llength $points]
  set centres {}
  for {set c 0} {$c < $k} {incr c} {
    lappend centres [lrange [lindex $points [expr {int(($c + 0.5) * $n / $k)}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums {}
    for {set c 0} {$c < $k} {incr c} {
      lappend sums {0.0 0.0 0}
    }
    set assignment {}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_d Inf
      set c 0
      foreach centre $centres {
        lassign $centre cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_d} {
          set best_d $d
          set best $c
        }
        incr c
      }
      lappend assignment $best
      lassign [lindex $sums $best] sx sy sn
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
    }
    set moved 0.0
    set new {}
    set c 0
    foreach sum $sums centre $centres {
      lassign $sum sx sy sn
      if {$sn == 0} {
        lappend new $centre
      } else {
        set cx [expr {$sx / $sn}]
        set cy [expr {$sy / $sn}]
        set moved [expr {max($moved, abs($cx - [lindex $centre 0]) + abs($cy - [lindex $centre 1]))}]
        lappend new [list $cx $cy]
      }
      incr c
    }
    set centres $new
    if {$moved < 1.0} {
      break
    }
  }
  set clusters {}
  for {set c 0} {$c < $k} {incr c} {
    lappend clusters {}
  }
  foreach point $points best $assignment {
    lset clusters $best [concat [lindex $clusters $best] [list [lindex $point 2]]]
  }
  list $centres $clusters
}

# Free intervals of each row: the row minus the blockages, as {x0 x1} in um
# and the row's y and orientation
set row_spans {}
foreach row [$db_block getRows] {
  set box [$row getBBox]
  set spans [list [list [spares::um [$box xMin]] [spares::um [$box xMax]]]]
  set ry0 [spares::um [$box yMin]]
  set ry1 [spares::um [$box yMax]]
  foreach blockage [$db_block getBlockages] {
    set b [$blockage getBBox]
    if {[spares::um [$b yMin]] >= $ry1 || [spares::um [$b yMax]] <= $ry0} {
      continue
    }
    set bx0 [spares::um [$b xMin]]
    set bx1 [spares::um [$b xMax]]
    set cut {}
    foreach span $spans {
      lassign $span s0 s1
      if {$bx1 <= $s0 || $bx0 >= $s1} {
        lappend cut $span
        continue
      }
      if {$bx0 > $s0} { lappend cut [list $s0 $bx0] }
      if {$bx1 < $s1} { lappend cut [list $bx1 $s1] }
    }
    set spans $cut
  }
  foreach span $spans {
    lappend row_spans [list $ry0 [$row getOrient] {*}$span [spares::um [$box xMin]]]
  }
}

# Spare cells taken so far, by row: {x0 x1} in um
array set taken {}

# Left edge for a cell of the given width in a row near x, on the row's
# sites, inside a free span and clear of other spares; {} if none within 60 um
proc fit_in_row {row_y x width} {
  global row_spans taken site_width
  set best {}
  set best_d Inf
  foreach span $row_spans {
    lassign $span ry orient s0 s1 origin
    if {abs($ry - $row_y) > 1e-6} {
      continue
    }
    set left [expr {$origin + ceil(($s0 - $origin) / $site_width - 1e-9) * $site_width}]
    set right [expr {$s1 - $width}]
    if {$right < $left - 1e-9} {
      continue
    }
    set start [expr {$origin + round(($x - $origin) / $site_width) * $site_width}]
    set start [expr {min(max($start, $left), $origin + floor(($right - $origin) / $site_width + 1e-9) * $site_width)}]
    for {set step 0} {$step < 250} {incr step} {
      foreach sign {1 -1} {
        set at [expr {$start + $sign * $step * $site_width}]
        if {$at < $left - 1e-9 || $at > $right + 1e-9 || abs($at - $x) > 60.0} {
          continue
        }
        set clear 1
        if {[info exists taken($ry)]} {
          foreach used $taken($ry) {
            lassign $used u0 u1
            if {$at < $u1 - 1e-9 && $at + $width > $u0 + 1e-9} {
              set clear 0
              break
            }
          }
        }
        if {$clear && abs($at - $x) < $best_d} {
          set best [list $at $orient]
          set best_d [expr {abs($at - $x)}]
        }
      }
      if {$best ne {}} {
        break
      }
    }
  }
  return $best
}

# Rows by y, for the rows nearest a point
set row_ys [lsort -real -unique [lmap span $row_spans {lindex $span 0}]]

# Places for the cells of one module around (x, y): two rows, cells
# alternately on each, the row pair nearest the point that takes them all.
# Returns {name master x y orient} for each cell.
proc place_module {number x y cells} {
  global row_ys taken row_height
  set halves {{} {}}
  set widths {0.0 0.0}
  foreach cell $cells {
    lassign $cell name master
    set w [spares::um [$master getWidth]]
    set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset halves $side [concat [lindex $halves $side] [list $cell]]
    lset widths $side [expr {[lindex $widths $side] + $w}]
  }
  set candidates [lsort -real -index 1 [lmap ry $row_ys {list $ry [expr {abs($ry + $row_height - $y)}]}]]
  foreach candidate [lrange $candidates 0 40] {
    set lower [lindex $candidate 0]
    set upper {}
    foreach ry $row_ys {
      if {abs($ry - $lower - $row_height) < 1e-3} {
        set upper $ry
      }
    }
    if {$upper eq {}} {
      continue
    }
    set placed {}
    set saved [array get taken]
    set ok 1
    foreach half $halves ry [list $lower $upper] width $widths {
      set fit [fit_in_row $ry $x $width]
      if {$fit eq {}} {
        set ok 0
        break
      }
      lassign $fit at orient
      foreach cell $half {
        lassign $cell name master
        lappend placed [list $name $master $at $ry $orient]
        set at [expr {$at + [spares::um [$master getWidth]]}]
      }
      lappend taken($ry) [list [lindex $fit 0] $at]
    }
    if {$ok} {
      return $placed
    }
    array unset taken
    array set taken $saved
  }
  error "spare_cells: no room for module $number near ([format %.1f $x], [format %.1f $y])"
}

# Clock port of a register, through buffers, inverters and clock gates
proc clock_port {reg} {
  global tech
  set net [[$reg findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $tech(clock_gates) $master] >= 0} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[lsearch -exact [concat $tech(buffers) $tech(inverters)] $master] >= 0} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc majority {values} {
  set counts {}
  foreach value $values {
    dict incr counts $value
  }
  set best {}
  set best_n 0
  foreach {value n} $counts {
    if {$n > $best_n} {
      set best $value
      set best_n $n
    }
  }
  return $best
}

# Unit of a register: its name up to the first hierarchy separator
proc unit_of {name} {
  regsub {^\\} $name {} name
  lindex [split $name {./}] 0
}

set tie_master [find_master [lindex $tech(tielo) 0]]
set tie_pin [lindex $tech(tielo) 1]
set enable_net [[$db_block findBTerm $block(scan_enable)] getNet]
if {$enable_net eq "NULL"} {
  error "spare_cells: scan enable $block(scan_enable) has no net"
}

# Centres: the k-means centres of each region, then, while a register lies
# further than block(spare_distance) from every centre through its region, a
# centre at the furthest register, up to block(spare_modules_max) in all
set centres {}
foreach share [lsort -integer -index 0 $shares] {
  lassign $share r k
  foreach centre [lindex [kmeans $members($r) $k] 0] {
    lappend centres [list $r {*}$centre]
  }
}
set added 0
while {[llength $centres] < $block(spare_modules_max)} {
  set sources {}
  foreach centre $centres {
    lappend sources [spares::cell_at [lindex $centre 1] [lindex $centre 2]]
  }
  spares::distances $sources reach
  set worst 0.0
  set far {}
  foreach reg $registers {
    set cell [spares::cell_at {*}[spares::centre $reg]]
    if {$cell eq {} || ![info exists reach($cell)] || ![info exists spares::region($cell)]} {
      continue
    }
    if {$reach($cell) > $worst} {
      set worst $reach($cell)
      set far [list $spares::region($cell) {*}[spares::centre $reg]]
    }
  }
  if {$worst <= $block(spare_distance) - $block(spare_distance_margin)} {
    break
  }
  lappend centres $far
  incr added
}
puts [format "FLOW spare_cells %d modules by register share, %d added for distance" [expr {[llength $centres] - $added}] $added]

# Each register to the nearest centre of its region, in a straight line
array set clusters {}
foreach r [array names members] {
  foreach reg $members($r) {
    lassign [spares::centre $reg] x y
    set best {}
    set best_d Inf
    set index 0
    foreach centre $centres {
      lassign $centre cr cx cy
      if {$cr == $r} {
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_d} {
          set best_d $d
          set best $index
        }
      }
      incr index
    }
    if {$best ne {}} {
      lappend clusters($best) $reg
    }
  }
}

# Domain of each module's flops: the clock port that most of its cluster's
# registers have. A domain with block(spare_min_registers) registers or more
# that is no module's majority takes the module whose cluster holds most of
# its registers, so that the configuration front end's cfg_clk gets spare
# flops beside the core_clk logic around it.
set domain_of {}
set domain_count {}
set held {}
for {set index 0} {$index < [llength $centres]} {incr index} {
  set ports {}
  foreach reg [expr {[info exists clusters($index)] ? $clusters($index) : {}}] {
    set port [clock_port $reg]
    lappend ports $port
    dict incr domain_count $port
    dict set held $port $index [expr {[dict exists $held $port $index] ? [dict get $held $port $index] + 1 : 1}]
  }
  lappend domain_of [majority $ports]
}
foreach {port count} $domain_count {
  if {$port eq {} || $count < $block(spare_min_registers) || $port in $domain_of} {
    continue
  }
  set best {}
  set best_n 0
  dict for {index n} [dict get $held $port] {
    if {$n > $best_n} {
      set best $index
      set best_n $n
    }
  }
  lset domain_of $best $port
}

set number 0
set summary {}
set made {}
set index 0
foreach centre $centres {
  lassign $centre r cx cy
  set cluster [expr {[info exists clusters($index)] ? $clusters($index) : {}}]
  set port [lindex $domain_of $index]
  incr index
  # Reset and unit: those of most of its cluster's registers on that clock
  set resets {}
  set units {}
  foreach reg $cluster {
    if {[clock_port $reg] eq $port} {
      set reset [[$reg findITerm RESET_B] getNet]
      if {$reset ne "NULL"} {
        lappend resets [$reset getName]
      }
    }
    lappend units [unit_of [$reg getName]]
  }
  if {$port eq {} || [llength $resets] == 0} {
    error "spare_cells: module $number finds no clock port or reset among [llength $cluster] registers"
  }
  set clock_net [[$db_block findBTerm $port] getNet]
  set reset_net [$db_block findNet [majority $resets]]

  # Cells of the module, in the order of the settings
  set tag [format %02d $number]
  set cells {}
  set pins 0
  foreach {master_name count} $block(spare_module) {
    set master [find_master $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list spare_${tag}_[spares::kind_of $master_name]_$copy $master]
    }
  }
  set inputs 0
  foreach cell $cells {
    if {[[lindex $cell 1] getName] eq $tech(antenna_cell)} {
      continue
    }
    foreach mterm [[lindex $cell 1] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}
          && [$mterm getName] ni {CLK RESET_B SCD SCE}} {
        incr inputs
      }
    }
  }
  set ties [expr {int(ceil(double($inputs) / $block(spare_tie_fanout)))}]
  for {set copy 0} {$copy < $ties} {incr copy} {
    lappend cells [list spare_${tag}_tie_$copy $tie_master]
  }

  # Places, instances and connections
  set tie_nets {}
  set tie_loads {}
  foreach place [place_module $number $cx $cy $cells] {
    lassign $place name master x y orient
    set inst [odb::dbInst_create $db_block $master $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    if {[spares::is_tie $inst]} {
      set net [odb::dbNet_create $db_block ${name}_net]
      [$inst findITerm $tie_pin] connect $net
      lappend tie_nets $net
      lappend tie_loads 0
    }
    lappend made $inst
  }
  set tie_index 0
  foreach inst [lrange $made end-[expr {[llength $cells] - 1}] end] {
    if {[spares::is_tie $inst]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getName] eq $tech(antenna_cell)} {
      # An open diode, for a later fix to join
      $inst setDoNotTouch 1
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      switch $pin {
        CLK { $iterm connect $clock_net }
        RESET_B { $iterm connect $reset_net }
        SCE { $iterm connect $enable_net }
        SCD { }
        default {
          while {[lindex $tie_loads $tie_index] >= $block(spare_tie_fanout)} {
            incr tie_index
          }
          $iterm connect [lindex $tie_nets $tie_index]
          lset tie_loads $tie_index [expr {[lindex $tie_loads $tie_index] + 1}]
        }
      }
    }
    if {![string match *sdf* [$master getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach inst [lrange $made end-[expr {[llength $cells] - 1}] end] {
    if {[spares::is_tie $inst]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  lappend summary [format "FLOW spare_cells module %s region %d at %.1f %.1f: %d registers around it, mostly %s; flops on %s, reset %s" \
    $tag $r $cx $cy [llength $cluster] [majority $units] $port [$reset_net getName]]
  incr number
}
foreach line $summary {
  puts $line
}

# Fixed from here on: the placer, legaliser and repair leave them
foreach inst $made {
  $inst setPlacementStatus FIRM
}

# Distances from every register to the nearest spare of each kind
set area [spares::area]
puts [format "FLOW spare_cells %d modules, %d cells, %.0f um2 (%.2f%% of the core)" $number [llength $made] $area \
  [expr {100.0 * $area / [flow::core_area]}]]
foreach item [spares::worst_distances $registers] {
  lassign $item kind worst reg unreached at
  puts [format "FLOW spare_cells %-10s worst %.0f um (%s at %s)%s" $kind $worst $reg $at \
    [expr {$unreached ? ", $unreached registers reach none" : ""}]]
}

flow::save_stage 4_spares
