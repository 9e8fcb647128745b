# TopMetal2 spacing check of the top level (the kit's TM2.bR)
#
# The kit's deck runs TM2.bR only among its recommended rules, so the top's
# layout is held to it here: a TopMetal2 line wider than 5 um keeps 5 um from
# any TopMetal2 shape beside it over more than 50 um. Run in OpenROAD with
# TECH_SETUP, BLOCK_BUILD and CHECK_DEF set. It exits 1 on a violation, and
# also when the layout has no TopMetal2 at all.

source $::env(TECH_SETUP)
source [file dirname [info script]]/setup.tcl

read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach master $block(macros) {
  read_lef $tech(sram_dir)/lef/$master.lef
}
read_lef $block(partition_lef)
read_def $::env(CHECK_DEF)

set wide_width 5.0
set min_space 5.0
set min_run 50.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]

# Supply wires, signal wires and pins on the layer, as {net x1 y1 x2 y2} in um
proc box_of {net box} {
  global dbu
  list $net [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

set shapes {}
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [box_of [$net getName] $box]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach box [$wire getShapes] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [box_of [$net getName] $box]
      }
    }
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend shapes [box_of [[$bterm getNet] getName] $box]
      }
    }
  }
}
if {[llength $shapes] == 0} {
  puts "check_tm2: no TopMetal2 shape in $::env(CHECK_DEF)"
  exit 1
}

# Every pair of shapes, one of them wide, that do not touch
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
if {$faults > 0} {
  exit 1
}
