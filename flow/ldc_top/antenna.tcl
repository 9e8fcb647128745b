# Antenna diodes at the partitions

namespace eval top {}

proc top::channel_rows_open {} {
  set opened 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] eq "NULL"} {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
  return $opened
}

# Nearest row to a point, as {x y} of a legal site
proc top::site_near {x y} {
  set best {}
  set best_distance {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set distance [expr {abs($row_y + [$box dy] / 2 - $y)}]
    if {[$box xMin] > $x || [$box xMax] < $x} {
      set distance [expr {$distance + min(abs([$box xMin] - $x), abs([$box xMax] - $x))}]
    }
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set step [$row getSpacing]
      set site_x [expr {[$box xMin] + int(max(0, min([$box dx] - $step, $x - [$box xMin])) / $step) * $step}]
      set best [list $site_x $row_y [$row getOrient]]
    }
  }
  return $best
}

proc top::add_diode {net x y name} {
  global tech
  set db_block [ord::get_db_block]
  # Brackets and dots in instance names trouble the SPEF reader
  regsub -all {[^A-Za-z0-9_]+} $name _ name
  set master [[ord::get_db] findMaster $tech(antenna_cell)]
  set diode [odb::dbInst_create $db_block $master $name]
  [$diode findITerm A] connect $net
  lassign [top::site_near $x $y] site_x site_y orient
  $diode setOrient $orient
  $diode setLocation $site_x $site_y
  $diode setPlacementStatus PLACED
  return $diode
}

# The partition's abstract carries no antenna areas, so the router cannot see
# the gates behind its pins. Every partition input gets a diode beside its
# pin, in the middle channel's rows for the south partitions, and every gate
# that a partition drives gets one beside it.
proc top::add_partition_diodes {} {
  global block
  set db_block [ord::get_db_block]
  set inputs 0
  set loads 0
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $block(partition_master)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        top::add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] \
          "antenna_[$inst getName]_$pin"
        incr inputs
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $inst} {
          continue
        }
        set box [[$load getInst] getBBox]
        top::add_diode $net [$box xMin] [$box yMin] \
          "antenna_[[$load getInst] getName]_[[$load getMTerm] getName]"
        incr loads
      }
    }
  }
  global_connect
  puts "FLOW antenna $inputs diodes at partition inputs, $loads at gates that partitions drive"
}
