# Spares on the final layout (plan, Spare cells), run in OpenROAD
#
# CHECK_SPARE_DEF is the DEF of the stage that made the spares, CHECK_DEF the
# final one. Every spare of the first must still be a spare in the second:
#
#   spare_present   present, with the same master
#   spare_unmoved   at the same place and orientation, and fixed
#   spare_inputs    gate and flop data inputs on a tie cell of the spares that
#                   drives nothing else; flop clock, reset and scan enable
#                   driven
#   spare_outputs   gate outputs open; flop outputs open or on a scan chain
#                   (scan data pins and scan outputs, through repeaters)
#   spare_diodes    the top's antenna diodes open
#   spare_used      with CHECK_USED_SPARES, the list of a metal-only ECO: each
#                   spare that it used is connected exactly as listed, and is
#                   left out of the two items above, and its ties may drive
#                   the gate inputs that it lists; the spares left by kind
#
# The first two read the spare stage's DEF as text, since the tool holds one
# design at a time.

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

foreach name {TECH_SETUP CHECK_BLOCK_DIR CHECK_DEF CHECK_SPARE_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "$name is not set"
  }
}
foreach path [list $::env(TECH_SETUP) $::env(CHECK_BLOCK_DIR)/setup.tcl $::env(CHECK_DEF) $::env(CHECK_SPARE_DEF)] {
  if {![file readable $path]} {
    fail_run "cannot read $path"
  }
}

# Spares as the stage placed them: name -> {master x y orient status}
proc placed_spares {path} {
  set file [open $path]
  set in_components 0
  set found {}
  set line_number 0
  while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    if {!$in_components || ![regexp {^\s*-\s+(spare_\S+)\s} $line]} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;} $line -> name master status x y orient]} {
      close $file
      error "unparsed spare line $line_number of $path: $line"
    }
    set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
    if {![dict exists $orients $orient]} {
      close $file
      error "unknown orientation $orient on line $line_number of $path"
    }
    dict set found $name [list $master $x $y [dict get $orients $orient] $status]
  }
  close $file
  return $found
}

set used {}
set tied {}
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
  if {[catch {
    package require json
    set file [open $::env(CHECK_USED_SPARES)]
    set listed [json::json2dict [read $file]]
    close $file
    set used [dict get $listed spares]
    set tied [dict get $listed tied]
  } message]} {
    fail_run "reading the used spares: $message"
  }
  if {[dict size $used] == 0} {
    fail_run "$::env(CHECK_USED_SPARES) lists no spare"
  }
}

if {[catch {
  source $::env(TECH_SETUP)
  source $::env(CHECK_BLOCK_DIR)/setup.tcl
  source [file join [file dirname [info script]] .. flow lib spares.tcl]
  set placed [placed_spares $::env(CHECK_SPARE_DEF)]
  read_lef $tech(tech_lef)
  read_lef $tech(cell_lef)
  foreach master $block(macros) {
    read_lef $tech(sram_dir)/lef/$master.lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  fail_run "reading the design: $message"
}

if {[catch {

set db_block [ord::get_db_block]
if {[dict size $placed] == 0} {
  fail_run "no spare in $::env(CHECK_SPARE_DEF)"
}
set repeaters [concat $tech(buffers) $tech(inverters) $tech(delay_cells)]
array set scan_data {}
foreach name [array names tech scan_twin,*] {
  lassign $tech($name) master scan_in
  set scan_data($master) $scan_in
}

# Driver and loads of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# A flop output on a chain: through repeaters to scan data pins or scan
# output ports only
proc on_chain {net} {
  global repeaters scan_data
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current in $seen} {
      continue
    }
    lappend seen $current
    foreach load [loads_of $current] {
      if {[string match *dbBTerm* $load]} {
        if {![string match "scan_out*" [$load getName]]} {
          return 0
        }
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {$master in $repeaters} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {![info exists scan_data($master)] || [[$load getMTerm] getName] ne $scan_data($master)} {
        return 0
      }
    }
  }
  return 1
}

set missing {}
set changed {}
set moved {}
set bad_inputs {}
set bad_outputs {}
set bad_diodes {}
set bad_used {}
set used_kinds {}
set left_kinds {}
set diodes 0
set gates 0
set flops 0
set ties 0
dict for {name place} $placed {
  lassign $place master x y orient status
  set inst [$db_block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    lappend changed "$name $master -> $now"
    continue
  }
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient || ![$inst isFixed]} {
    lappend moved "$name ([expr {($nx - $x) / 1000.0}], [expr {($ny - $y) / 1000.0}]) um [$inst getOrient] [$inst getPlacementStatus]"
  }
  if {[spares::is_tie $inst]} {
    incr ties
    set allowed [expr {[dict exists $tied $name] ? [dict get $tied $name] : {}}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [loads_of [$iterm getNet]] {
          if {![string match *dbBTerm* $load]
              && "[string map {\\ ""} [[$load getInst] getName]]/[[$load getMTerm] getName]" in $allowed} {
            continue
          }
          if {[string match *dbBTerm* $load] || ![spares::is_spare [$load getInst]]} {
            lappend bad_outputs "$name drives [expr {[string match *dbBTerm* $load] ? [$load getName] : [[$load getInst] getName]}]"
          }
        }
      }
    }
    continue
  }
  if {$master eq $tech(antenna_cell)} {
    incr diodes
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend bad_diodes "$name on [[$iterm getNet] getName]"
      }
    }
    continue
  }
  set kind [spares::kind_of $master]
  if {[dict exists $used $name]} {
    dict incr used_kinds $kind
    set want [dict get $used $name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      # The list has the netlist's names, the database escapes brackets
      set net [expr {[$iterm getNet] eq "NULL" ? "" : [string map {\\ ""} [[$iterm getNet] getName]]}]
      set listed [expr {[dict exists $want $pin] ? [dict get $want $pin] : ""}]
      if {$net ne $listed} {
        lappend bad_used "$name/$pin on [expr {$net eq "" ? "nothing" : $net}], listed [expr {$listed eq "" ? "open" : $listed}]"
      }
    }
    continue
  }
  dict incr left_kinds $kind
  set flop [info exists scan_data($master)]
  if {$flop} { incr flops } else { incr gates }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL" || [llength [loads_of $net]] == 0} {
        continue
      }
      if {!$flop || ![on_chain $net]} {
        lappend bad_outputs "$name/$pin drives [llength [loads_of $net]] pins on [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      if {!($flop && $pin eq $scan_data($master))} {
        lappend bad_inputs "$name/$pin open"
      }
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      lappend bad_inputs "$name/$pin undriven"
      continue
    }
    if {$flop && $pin in {CLK RESET_B SCE SCD}} {
      continue
    }
    if {[string match *dbBTerm* $driver] || ![spares::is_tie [$driver getInst]]} {
      lappend bad_inputs "$name/$pin on [$net getName], not on a spare tie"
    }
  }
}

check spare_present [expr {[llength $missing] == 0 && [llength $changed] == 0}] \
  "[expr {[dict size $placed] - [llength $missing] - [llength $changed]}] of [dict size $placed] spares of [file tail $::env(CHECK_SPARE_DEF)] present with their master[expr {[llength $missing] ? "; missing [lrange $missing 0 4]" : ""}][expr {[llength $changed] ? "; changed [lrange $changed 0 4]" : ""}]"
check spare_unmoved [expr {[llength $moved] == 0}] \
  "[llength $moved] moved, turned or not fixed[expr {[llength $moved] ? ": [join [lrange $moved 0 4] {, }]" : ""}]"
check spare_inputs [expr {[llength $bad_inputs] == 0}] \
  "$gates gates and $flops flops, [llength $bad_inputs] inputs off their ties or undriven[expr {[llength $bad_inputs] ? ": [join [lrange $bad_inputs 0 4] {, }]" : ""}]"
check spare_outputs [expr {[llength $bad_outputs] == 0}] \
  "$ties ties drive spares[expr {[dict size $tied] ? " and the ECO's listed inputs" : ""}] only; gate outputs open, flop outputs open or on a chain; [llength $bad_outputs] faults[expr {[llength $bad_outputs] ? ": [join [lrange $bad_outputs 0 4] {, }]" : ""}]"
if {[dict size $used] > 0} {
  set missing_used [lmap name [dict keys $used] {expr {[dict exists $placed $name] ? [continue] : $name}}]
  set parts {}
  dict for {kind count} [lsort -stride 2 $left_kinds] {
    set taken [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
    lappend parts "$kind $count left ($taken used)"
  }
  check spare_used [expr {[llength $bad_used] == 0 && [llength $missing_used] == 0}] \
    "[dict size $used] used spares connected as [file tail $::env(CHECK_USED_SPARES)] lists[expr {[llength $bad_used] ? ", [llength $bad_used] pins not: [join [lrange $bad_used 0 4] {, }]" : ""}][expr {[llength $missing_used] ? "; not spares of the stage: [lrange $missing_used 0 4]" : ""}]; left: [join $parts {, }]"
}
set want_diodes [expr {[lsearch -exact $block(spare_module) $tech(antenna_cell)] >= 0}]
check spare_diodes [expr {[llength $bad_diodes] == 0 && (!$want_diodes || $diodes > 0)}] \
  "$diodes open antenna diodes[expr {$want_diodes ? "" : " (none in this level's module)"}][expr {[llength $bad_diodes] ? "; connected: [join [lrange $bad_diodes 0 4] {, }]" : ""}]"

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
