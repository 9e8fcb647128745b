# Checks of a routed block on its final DEF, run in OpenROAD

set results {}

proc fail_run {message} {
  puts "FAIL  run                  $message"
  puts "0 passed, 1 failed"
  exit 1
}

foreach name {TECH_SETUP CHECK_BLOCK_DIR CHECK_DEF CHECK_PART CHECK_KEY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "$name is not set"
  }
}
set part $::env(CHECK_PART)
set key_prefix $::env(CHECK_KEY)
set inputs [list $::env(TECH_SETUP) $::env(CHECK_BLOCK_DIR)/setup.tcl $::env(CHECK_DEF)]
if {$part eq "layout"} {
  if {![info exists ::env(CHECK_DRC)]} {
    fail_run "CHECK_DRC is not set"
  }
  lappend inputs $::env(CHECK_DRC)
} else {
  foreach name {CHECK_SDC CHECK_SPEF_SLOW CHECK_SPEF_FAST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail_run "$name is not set"
    }
    lappend inputs $::env($name)
  }
}
foreach path $inputs {
  if {![file readable $path]} {
    fail_run "cannot read $path"
  }
}

# Open items: rows of the pending list whose key is the project's own
array set pending {}
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
  set file [open $::env(CHECK_PENDING)]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set key [lindex [split $line] 0]
    if {[string first : $key] < 0} {
      set pending($key) [string trim [string range $line [string length $key] end]]
    }
  }
  close $file
}

# An item fails unless its class, or its class and mode, is pending
proc check {class item ok detail} {
  global results pending key_prefix part
  set keys [list ${key_prefix}_$class ${key_prefix}_${class}_$part]
  set open {}
  foreach key $keys {
    if {[info exists pending($key)]} {
      set open $key
    }
  }
  if {$ok} {
    set verdict PASS
    if {$open ne ""} {
      append detail " (the pending row $open can go)"
    }
  } elseif {$open ne ""} {
    set verdict OPEN
    append detail " (pending: $open)"
  } else {
    set verdict FAIL
  }
  lappend results $verdict
  puts [format "%-5s %-22s %s" $verdict $item $detail]
}

proc finish {} {
  global results
  set passed [llength [lsearch -all -exact $results PASS]]
  set failed [llength [lsearch -all -exact $results FAIL]]
  set open [llength [lsearch -all -exact $results OPEN]]
  puts "$passed passed, $failed failed, $open skipped"
  exit [expr {$failed > 0}]
}

# Design
if {[catch {
  source $::env(TECH_SETUP)
  source $::env(CHECK_BLOCK_DIR)/setup.tcl
  set corners {}
  if {$part ne "layout"} {
    set corners {slow fast}
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner $tech(lib,$corner)
      foreach master $block(macros) {
        read_liberty -corner $corner $tech(sram_dir)/lib/${master}_$tech(macro_corner,$corner).lib
      }
    }
  }
  read_lef $tech(tech_lef)
  read_lef $tech(cell_lef)
  foreach master $block(macros) {
    read_lef $tech(sram_dir)/lef/$master.lef
  }
  if {[info exists ::env(CHECK_LEFS)]} {
    foreach path $::env(CHECK_LEFS) {
      read_lef $path
    }
  }
  read_def $::env(CHECK_DEF)
} message]} {
  fail_run "reading the design: $message"
}

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

if {$part eq "layout"} {
  if {[catch {

    # Macros: placed and fixed, inside the die, on the grid, over nothing
    set die [$db_block getDieArea]
    set grid [expr {round($tech(mfg_grid) * $dbu)}]
    set macros {}
    set cells {}
    foreach inst [$db_block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      } else {
        lappend cells $inst
      }
    }
    set faults {}
    foreach macro $macros {
      set name [$macro getName]
      set box [$macro getBBox]
      if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$macro getPlacementStatus]"
      }
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "$name leaves the die"
      }
      if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
      }
      if {[$macro getOrient] ni {R0 MX MY R180}} {
        lappend faults "$name is turned [$macro getOrient]"
      }
      foreach other [concat $macros $cells] {
        if {$other eq $macro} {
          continue
        }
        set near [$other getBBox]
        if {[$near xMax] > [$box xMin] && [$near xMin] < [$box xMax] && [$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]} {
          lappend faults "$name overlaps [$other getName]"
        }
      }
    }
    check macros macros [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
      [expr {[llength $faults] ? [join [lrange $faults 0 4] ", "] : "[llength $macros] macros placed, fixed, on the grid, apart"}]

    # Supplies: every supply pin on a net of its kind, every shape joined
    set floating {}
    foreach inst [$db_block getInsts] {
      foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
          lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set grids {}
    foreach net [list $tech(power_net) $tech(ground_net)] {
      if {[catch {check_power_grid -net $net} joined] || $joined != 1} {
        lappend grids $net
      }
    }
    check supply supply [expr {[llength $floating] == 0 && [llength $grids] == 0}] \
      "[llength $floating] supply pins off their net[expr {[llength $floating] ? " ([lrange $floating 0 2])" : ""}], grids not joined: [expr {[llength $grids] ? $grids : "none"}]"

    # Routing: every signal net with two or more pins has wires
    set unrouted {}
    set nets 0
    foreach net [$db_block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$terms < 2} {
        continue
      }
      incr nets
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      }
    }
    check unrouted routed_nets [expr {$nets > 0 && [llength $unrouted] == 0}] \
      "[llength $unrouted] of $nets signal nets without wires[expr {[llength $unrouted] ? " ([lrange $unrouted 0 2])" : ""}]"

    # The router's own report of violations
    set file [open $::env(CHECK_DRC)]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
      error "cannot read the violations in $::env(CHECK_DRC)"
    }
    check drc router_drc [expr {$violations == 0}] "$violations violations in [file tail $::env(CHECK_DRC)]"

  } message]} {
    fail_run "checking: $message"
  }
  finish
}

# Timing of one mode: the slow corner on the extraction at maximum RC and the
# fast corner on the one at minimum RC. The parasitics are read ahead of the
# constraints, whose port budgets pick the register at the mean clock arrival,
# and again after them, since the timer keeps the nets it reduced while the
# constraints were read.
proc read_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_SPEF_[string toupper $corner])
  }
}

proc worst_endpoint {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "no path"
  }
  return [get_full_name [[lindex $ends 0] pin]]
}

if {[catch {
  read_parasitics $corners
  set ::clock_tree_built 1
  utl::teeStringBegin
  set read_failed [catch {read_sdc $::env(CHECK_SDC)} read_message]
  set sdc_text [utl::teeStringEnd]
  if {$read_failed} {
    error "reading $::env(CHECK_SDC): $read_message"
  }
  set_propagated_clock [all_clocks]
  read_parasitics $corners
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_text]
  set first [lindex [regexp -inline -line {^\[WARNING STA-\d+\].*not found.*$} $sdc_text] 0]
  check unmatched "unmatched $part" [expr {$unmatched == 0}] \
    "$unmatched names in [file tail $::env(CHECK_SDC)] match nothing[expr {$unmatched ? " ($first)" : ""}]"

  utl::teeStringBegin
  check_setup -unconstrained_endpoints
  set setup_text [utl::teeStringEnd]
  set unconstrained 0
  regexp {There are (\d+) unconstrained endpoints} $setup_text -> unconstrained
  check unconstrained "unconstrained $part" [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"

  foreach corner $corners {
    set setup [sta::worst_slack -max -corner $corner]
    set tns [sta::total_negative_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set spef [file tail $::env(CHECK_SPEF_[string toupper $corner])]
    check setup "setup $part $corner" [expr {$setup >= 0.0}] \
      [format "worst %.3f ns at %s, total %.3f ns, on %s" $setup [worst_endpoint max $corner] $tns $spef]
    check hold "hold $part $corner" [expr {$hold >= 0.0}] \
      [format "worst %.3f ns at %s, on %s" $hold [worst_endpoint min $corner] $spef]
  }
} message]} {
  fail_run "checking: $message"
}
finish
