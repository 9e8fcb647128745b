# Power, static drop and wire currents of a finished block's supply nets

source [file dirname [info script]]/../../flow/lib/common.tcl

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
}
require_env {CHECK_STEP CHECK_OUT}
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
set power_table $out_dir/instance_power.txt

# A fault in the activity ends the session with the check's own FAIL line
proc activity_fail {message} {
  puts "FAIL  em-check $::env(BLOCK): $message"
  exit 1
}

# Power of every instance on the workload, in the timer that sign-off runs,
# at its corner and on the final DEF (CHECK_STEP power). The layout tool gives
# a scan flop's clock pin about half the internal power that this timer does.
if {$::env(CHECK_STEP) eq "power"} {
  require_env {CHECK_DEF CHECK_SPEF CHECK_ACTIVITY}

  # Activity of the level's sign-off run, one line a pin or port:
  #   set "::so::activity(NAME)" {TOGGLES_PER_SECOND STATIC_PROBABILITY}
  # The loop that sign-off applies them with follows the last one and is not read.
  set activity_path $::env(CHECK_ACTIVITY)
  if {![file isfile $activity_path] || ![file readable $activity_path]} {
    activity_fail "cannot read the activity $activity_path"
  }
  set activity_file [open $activity_path r]
  set line_number 0
  while {[gets $activity_file line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string match "foreach *" $line]} {
      break
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name toggles probability]
        || ![string is double -strict $toggles] || ![string is double -strict $probability]
        || $toggles < 0 || $probability < 0 || $probability > 1} {
      activity_fail "line $line_number of $activity_path does not parse: [string range $line 0 99]"
    }
    set activity([subst -nocommands -novariables $name]) [list $toggles $probability]
  }
  close $activity_file
  if {[array size activity] == 0} {
    activity_fail "$activity_path holds no activity"
  }

  flow::read_libraries
  flow::read_lefs
  read_def $::env(CHECK_DEF)
  flow::read_constraints propagated
  read_spef $::env(CHECK_SPEF)

  # Sign-off names the hierarchy and the pin with dots, as the netlist does.
  # A clock's port keeps its clock's activity.
  set seconds_per_unit [sta::time_ui_sta 1.0]
  set pins 0
  set annotated 0
  foreach {objects kind} [list [get_pins -hierarchical *] pins [all_inputs] input_ports] {
    foreach object $objects {
      set name [string map {\\ {} / .} [get_full_name $object]]
      if {$kind eq "pins"} {
        if {[$object is_pwr_gnd] || [$object net] eq "NULL"} {
          continue
        }
        incr pins
      }
      if {![info exists activity($name)]} {
        continue
      }
      if {$kind eq "input_ports" && [lindex [get_property $object activity] 2] eq "clock"} {
        continue
      }
      lassign $activity($name) toggles probability
      set_power_activity -$kind $object -density [expr {$toggles * $seconds_per_unit}] -duty $probability
      if {$kind eq "pins"} {
        incr annotated
      }
    }
  }
  puts [format "RESULT activity names %d pins %d annotated %d" [array size activity] $pins $annotated]

  report_power -digits 4
  set table [open $power_table w]
  foreach inst [sta::network_leaf_instances] {
    puts $table [list [get_full_name $inst] [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]]
  }
  close $table
  exit
}

# The grid in the layout tool, each instance at the power of the power step
flow::read_libraries
read_db $flow::build/10_fill.odb

set db_block [ord::get_db_block]
if {![file readable $power_table]} {
  error "no instance power in $power_table"
}
set own_power 0.0
set table [open $power_table r]
while {[gets $table line] >= 0} {
  lassign $line name power
  if {[$db_block findInst $name] eq "NULL"} {
    error "$name of $power_table is not in the database"
  }
  set_pdnsim_inst_power -inst $name -power $power
  set own_power [expr {$own_power + $power}]
}
close $table

# A partition placed here has no power in its timing model, so each instance
# takes the power measured on the partition's own layout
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
set partition_power 0.0
if {[llength $partitions]} {
  set partition_power [expr {[llength $partitions] * $::env(CHECK_PARTITION_POWER)}]
}
puts [format "RESULT power own_w %.6g partitions %d partition_w %.6g" $own_power [llength $partitions] $partition_power]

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
