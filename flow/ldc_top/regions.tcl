# Placement regions of the top, made ahead of global placement
#
# The return buffer's SRAMs give read data about 5.5 ns after the clock at
# the slow corner, so the register that captures a DOUT bit must stand at its
# pin. Left to the placer, the registers drift toward the fill logic they
# feed, up to a millimetre along the band. The strip below each SRAM's
# keep-out is cut into slots of neighbouring DOUT pins, at least
# block(capture_width) wide, and each slot holds the registers of its pins.
# Slots do not overlap, since the legaliser fails on overlapping regions.

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($block(retbuf_halo) * $dbu)}]
set depth [expr {round($block(capture_depth) * $dbu)}]

set captured 0
set slots 0
foreach sram [$db_block getInsts] {
  if {[[$sram getMaster] getName] ne $block(retbuf_master)} {
    continue
  }

  # Capture registers by the place of their DOUT pin
  set pins {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $sram && [[$load getMTerm] getName] eq "D"} {
        lappend pins [list $x [$load getInst]]
      }
    }
  }
  set pins [lsort -integer -index 0 $pins]
  if {[llength $pins] < 2} {
    continue
  }
  set pitch [expr {([lindex $pins end 0] - [lindex $pins 0 0]) / double([llength $pins] - 1)}]
  set per_slot [expr {max(1, int(ceil($block(capture_width) * $dbu / $pitch)))}]

  # Slots between the midpoints of neighbouring groups
  set top [expr {[[$sram getBBox] yMin] - $halo}]
  set count [expr {max(1, [llength $pins] / $per_slot)}]
  for {set slot 0} {$slot < $count} {incr slot} {
    set first [expr {$slot * [llength $pins] / $count}]
    set last [expr {($slot + 1) * [llength $pins] / $count - 1}]
    set left [expr {round([lindex $pins $first 0] - $pitch / 2)}]
    set right [expr {round([lindex $pins $last 0] + $pitch / 2)}]
    set name capture_[$sram getName]_$first
    set region [odb::dbRegion_create $db_block $name]
    odb::dbBox_create $region $left [expr {$top - $depth}] $right $top
    set group [odb::dbGroup_create $region $name]
    foreach pin [lrange $pins $first $last] {
      $group addInst [lindex $pin 1]
      incr captured
    }
    incr slots
  }
}
puts "FLOW regions $captured SRAM capture registers in $slots slots below their DOUT pins"

# Output slices against their pins
# Each pixel port has 1.68 ns inside at the 170 MHz grade, for the ready's
# fanout into the slice's registers and for the data out to the pins, so
# each slice stands in the strip beside its own pin group on the east edge.
set core_box [$db_block getCoreArea]
set slices 0
for {set port 0} {$port < 4} {incr port} {
  set low 1e12
  set high -1e12
  foreach bterm [$db_block getBTerms] {
    if {![string match pix${port}_* [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  if {$high < $low} {
    error "regions: no pin of pix${port}"
  }
  set margin [expr {round($block(slice_pin_margin) * $dbu)}]
  set name slice_$port
  set region [odb::dbRegion_create $db_block $name]
  odb::dbBox_create $region [expr {[$core_box xMax] - round($block(slice_depth) * $dbu)}] \
    [expr {$low - $margin}] [$core_box xMax] [expr {$high + $margin}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$db_block getInsts] {
    # The database keeps the brackets of a flattened name escaped
    if {[regexp "^g_slice\\\\?\\\[$port\\\\?\\\]\\." [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "regions: no instance of g_slice\[$port\]"
  }
  incr slices
}
puts "FLOW regions $slices output slices beside their pins"
