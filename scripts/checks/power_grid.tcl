# Power, static drop and wire currents of a finished block's supply nets

source [file dirname [info script]]/../../flow/lib/common.tcl

foreach name {CHECK_SPEF CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

flow::read_libraries
read_db $flow::build/10_fill.odb
flow::read_constraints propagated
flow::set_rc
read_spef $::env(CHECK_SPEF)

# Activity at the timer's default
set_power_activity -input -activity 0.1 -duty 0.5

# A partition placed here has no power in its timing model, so each instance
# takes the power measured on the partition's own layout
set db_block [ord::get_db_block]
set partitions {}
if {[info exists block(partition_master)]} {
  if {![info exists ::env(CHECK_PARTITION_POWER)] || $::env(CHECK_PARTITION_POWER) eq ""} {
    error "CHECK_PARTITION_POWER is not set, and the block holds $block(partition_master)"
  }
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq $block(partition_master)} {
      set_pdnsim_inst_power -inst [$inst getName] -power $::env(CHECK_PARTITION_POWER)
      lappend partitions [$inst getName]
    }
  }
}

sta::with_output_to_variable power_text {
  report_power -digits 4
}
puts $power_text
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
  error "no total in the power report"
}
set partition_power 0.0
if {[llength $partitions]} {
  set partition_power [expr {[llength $partitions] * $::env(CHECK_PARTITION_POWER)}]
}
puts [format "RESULT power own_w %.6g partitions %d partition_w %.6g" $total [llength $partitions] $partition_power]

# Supply shapes of a net for the current check: wires, via arrays (cut
# outline, cut count, pads) and the supply pins of macros
proc dump_shapes {net path} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set out [open $path w]
  puts $out "kind,layer,x_min,y_min,x_max,y_max,cuts"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out [format "wire,%s,%.4f,%.4f,%.4f,%.4f,0" [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_box {}
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        set rect [list [expr {($x + [$part xMin]) / double($dbu)}] [expr {($y + [$part yMin]) / double($dbu)}] \
          [expr {($x + [$part xMax]) / double($dbu)}] [expr {($y + [$part yMax]) / double($dbu)}]]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
          if {$cut_box eq ""} {
            set cut_box $rect
          } else {
            lassign $cut_box x0 y0 x1 y1
            lassign $rect a0 b0 a1 b1
            set cut_box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          }
        } else {
          puts $out [format "pad,%s,%.4f,%.4f,%.4f,%.4f,0" [$layer getName] {*}$rect]
        }
      }
      puts $out [format "via,%s,%.4f,%.4f,%.4f,%.4f,%d" $cut_layer {*}$cut_box $cuts]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        puts $out [format "pin,%s,%.4f,%.4f,%.4f,%.4f,0" [$layer getName] \
          [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
          [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
      }
    }
  }
  close $out
}

# Static drop and currents, fed at the straps of the block's supply pins as in the flow
foreach {net voltage} [list $tech(power_net) $block(supply_voltage) $tech(ground_net) 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  sta::with_output_to_variable text {
    analyze_power_grid -net $net -source_type STRAPS -enable_em -em_outfile $out_dir/currents.$net.csv
  }
  puts $text
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $text -> percent]} {
    error "no drop reported for $net"
  }
  if {![regexp {Total power\s*:\s*([0-9.eE+-]+)} $text -> grid_power]} {
    error "no power reported for $net"
  }
  dump_shapes [$db_block findNet $net] $out_dir/shapes.$net.csv
  puts [format "RESULT drop %s percent %s limit %s grid_power_w %s" $net $percent $block(ir_drop_pct) $grid_power]
}
