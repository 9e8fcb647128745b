# TopMetal2 spacing of the top level (TM2.bR), on CHECK_DEF or the loaded design

namespace eval top {}

proc top::tm2_box {net box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list $net [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# Segments of a routed wire, as {layer x1 y1 x2 y2} in database units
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

# Supply wires, signal wires and pins on the layer, as {net x1 y1 x2 y2} in um
proc top::tm2_shapes {} {
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend shapes [top::tm2_box [$net getName] $box]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      foreach segment [top::wire_segments $wire] {
        lassign $segment segment_layer x1 y1 x2 y2
        if {$segment_layer eq $layer} {
          lappend shapes [list [$net getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
            [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
        }
      }
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [top::tm2_box [[$bterm getNet] getName] $box]
        }
      }
    }
  }
  return $shapes
}

# The kit's deck runs TM2.bR only among its recommended rules, so the top is
# held to it here: a line wider than 5 um keeps 5 um from any shape beside it
# over more than 50 um. Returns the number of faults, or -1 without TopMetal2.
proc top::check_tm2 {} {
  set wide_width 5.0
  set min_space 5.0
  set min_run 50.0
  set shapes [top::tm2_shapes]
  if {[llength $shapes] == 0} {
    puts "check_tm2: no TopMetal2 shape"
    return -1
  }
  set faults 0
  set wide 0
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] net_a ax1 ay1 ax2 ay2
    set a_wide [expr {min($ax2 - $ax1, $ay2 - $ay1) > $wide_width + 1e-6}]
    incr wide $a_wide
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] net_b bx1 by1 bx2 by2
      if {!$a_wide && min($bx2 - $bx1, $by2 - $by1) <= $wide_width + 1e-6} {
        continue
      }
      set gap_x [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
      set gap_y [expr {max($ay1, $by1) - min($ay2, $by2)}]
      if {$gap_x <= 0 && $gap_y <= 0} {
        continue
      }
      if {$gap_x < 0} {
        set run [expr {-$gap_x}]
        set gap $gap_y
      } elseif {$gap_y < 0} {
        set run [expr {-$gap_y}]
        set gap $gap_x
      } else {
        continue
      }
      if {$run > $min_run && $gap < $min_space - 1e-6} {
        incr faults
        puts [format "check_tm2: %s (%.2f %.2f %.2f %.2f) and %s (%.2f %.2f %.2f %.2f) are %.2f um apart over %.1f um" \
          $net_a $ax1 $ay1 $ax2 $ay2 $net_b $bx1 $by1 $bx2 $by2 $gap $run]
      }
    }
  }
  puts "check_tm2: $count TopMetal2 shapes, $wide wider than $wide_width um, $faults closer than $min_space um over more than $min_run um"
  return $faults
}

if {[info exists ::env(CHECK_DEF)]} {
  if {[catch {
    source $::env(TECH_SETUP)
    source [file dirname [info script]]/setup.tcl
    read_lef $tech(tech_lef)
    read_lef $tech(cell_lef)
    foreach master $block(macros) {
      read_lef $tech(sram_dir)/lef/$master.lef
    }
    read_def $::env(CHECK_DEF)
    set faults [top::check_tm2]
  } message]} {
    puts "check_tm2: cannot check $::env(CHECK_DEF): $message"
    exit 1
  }
  exit [expr {$faults != 0}]
} elseif {[top::check_tm2] != 0} {
  error "check_tm2: the grid breaks TM2.bR or has no TopMetal2"
}
