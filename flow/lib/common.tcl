# Procedures common to the layout stages

namespace eval flow {
  variable build $::env(BLOCK_BUILD)
  variable reports $::env(BLOCK_BUILD)/reports
  variable block_dir $::env(BLOCK_DIR)
  variable corners {slow fast}
  if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
    set corners [list $::env(FLOW_CORNER)]
  }
}
file mkdir $flow::reports

source $::env(TECH_SETUP)
source $flow::block_dir/setup.tcl

# The block's own procedures, which its stages and flow constraints may call
if {[file exists $flow::block_dir/figures.tcl]} {
  source $flow::block_dir/figures.tcl
}
set_thread_count $::env(FLOW_THREADS)

# Tool-specific additions, kept apart so the flow runs without them
namespace eval hook {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc flow::hook {name args} {
  if {[info procs ::hook::$name] ne ""} {
    ::hook::$name {*}$args
  }
}

proc flow::macro_view {master kind corner} {
  global tech
  switch $kind {
    lef { return $tech(sram_dir)/lef/$master.lef }
    lib { return $tech(sram_dir)/lib/${master}_$tech(macro_corner,$corner).lib }
  }
}

# Slow for setup, fast for hold, or the one corner of FLOW_CORNER
proc flow::read_libraries {} {
  global tech block
  variable corners
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $tech(lib,$corner)
    foreach master $block(macros) {
      read_liberty -corner $corner [flow::macro_view $master lib $corner]
    }
  }
}

proc flow::read_lefs {} {
  global tech block
  read_lef $tech(tech_lef)
  read_lef $tech(cell_lef)
  foreach master $block(macros) {
    read_lef [flow::macro_view $master lef slow]
  }
}

proc flow::set_rc {} {
  global tech
  variable corners
  foreach corner $corners {
    foreach layer $tech(routing_layers) {
      if {[info exists tech(rc,$layer)]} {
        lassign $tech(rc,$layer) resistance capacitance
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
      }
    }
    foreach name [array names tech via_r,*] {
      set_layer_rc -corner $corner -via [lindex [split $name ,] 1] -resistance $tech($name)
    }
    foreach kind {signal clock} {
      lassign $tech(wire_rc,$kind) resistance capacitance
      set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance $capacitance
    }
  }
}

# The SDC may read ::clock_tree_built to switch to propagated clocks
proc flow::read_constraints {{clocks ideal}} {
  global tech
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_sdc $::env(BLOCK_SDC)
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $tech(dont_use)
  flow::corner_wires
  flow::hook constraints_read
}

# Sign-off times the slow corner on maximum and the fast one on minimum RC,
# 12% of capacitance above and below the nominal wires of the flow's
# estimates and extraction. Where a block asks for it, the flow's timer
# scales net delays alike, on top of the constraints' derates. A session on
# a corner's own extraction sets flow::corner_extraction and takes none.
namespace eval flow { variable corner_extraction 0 }
proc flow::corner_wires {} {
  global block
  if {![info exists block(corner_net_derate)] || $flow::corner_extraction} {
    return
  }
  lassign $block(corner_net_derate) early late
  set_timing_derate -early -net_delay $early
  set_timing_derate -late -net_delay $late
}

proc flow::make_tracks {} {
  global tech
  foreach layer $tech(routing_layers) {
    lassign $tech(tracks,$layer) x_offset x_pitch y_offset y_pitch
    ::make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
}

proc flow::set_routing_layers {} {
  global block
  ::set_routing_layers -signal [join $block(signal_layers) -] -clock [join $block(clock_layers) -]
  foreach {layer adjustment} $block(grt_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# The block may ask for more margin than the kit's set-up, never less
proc flow::setup_margin {stage} {
  global tech block
  set margin $tech(setup_margin,$stage)
  if {[info exists block(setup_margin,$stage)] && $block(setup_margin,$stage) > $margin} {
    set margin $block(setup_margin,$stage)
  }
  return $margin
}

# Setup slack that hold repair must leave, where the block sets one
proc flow::hold_repair_args {} {
  global block
  if {[info exists block(hold_setup_margin)]} {
    return [list -setup_margin $block(hold_setup_margin)]
  }
  return {}
}

proc flow::hold_margin {} {
  global tech block
  set margin [expr {max($tech(hold_margin), $block(hold_margin))}]
  if {[info exists block(hold_repair_allowance)]} {
    set margin [expr {$margin + $block(hold_repair_allowance)}]
  }
  return $margin
}

proc flow::open_stage {name {clocks ideal}} {
  variable build
  flow::read_libraries
  read_db $build/$name.odb
  flow::read_constraints $clocks
  flow::set_rc
  flow::set_routing_layers
}

proc flow::save_stage {name} {
  variable build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
  write_def $build/$name.def
}

# Parasitics from the kit's extraction rules, through a SPEF for the timer
proc flow::extract {name} {
  global tech
  variable build
  extract_parasitics -ext_model_file $tech(rcx_rules)
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

proc flow::core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$core dx]) * [$core dy] / $dbu / $dbu}
}

proc flow::cell_figures {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set macros 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    incr count
    if {[$master isBlock]} {
      incr macros
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  list $count $macros $area
}

# Nets with pins on both sides of a strip of macros, against the upright
# tracks left beside the strip after the global-route adjustments. Pins on the
# strip count to the side of the middle line that they lie on.
proc flow::strip_crossings {master orient} {
  global tech block
  set db_block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set y_low {}
  set y_high {}
  set covered 0
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst getOrient] ne $orient} {
      continue
    }
    set box [$inst getBBox]
    lappend y_low [$box yMin]
    lappend y_high [$box yMax]
    incr covered [$box dx]
  }
  if {$covered == 0} {
    return "no $master in $orient"
  }
  set y_low [tcl::mathfunc::min {*}$y_low]
  set y_high [tcl::mathfunc::max {*}$y_high]
  set y_middle [expr {($y_low + $y_high) / 2}]
  set crossing 0
  foreach net [$db_block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set below 0
    set above 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        continue
      }
      if {$y < $y_middle} { set below 1 } else { set above 1 }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok && $y < $y_middle} { set below 1 }
      if {$ok && $y >= $y_middle} { set above 1 }
    }
    incr crossing [expr {$below && $above}]
  }
  set core [$db_block getCoreArea]
  set free_um [expr {([$core dx] - $covered) / double($dbu)}]
  set tracks 0.0
  foreach {layer adjustment} $block(grt_adjustment) {
    if {[dict get $tech(layer,$layer) direction] eq "vertical"} {
      set tracks [expr {$tracks + $free_um / [dict get $tech(layer,$layer) pitch] * (1.0 - $adjustment)}]
    }
  }
  format "%d nets cross the %s strip through %.1f um, %.0f upright tracks after adjustment" \
    $crossing $orient $free_um $tracks
}

# Static drop of each supply, fed at the straps that are the block's pins
proc flow::ir_drop {stage} {
  global block
  variable reports
  set out [open $reports/$stage.ir.rpt w]
  set line "FLOW $stage ir_drop"
  foreach {net voltage} [list VDD $block(supply_voltage) VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    sta::with_output_to_variable text {
      analyze_power_grid -net $net -source_type STRAPS
    }
    puts $out $text
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> percent]} {
      error "ir_drop: no drop reported for $net"
    }
    append line " $net $percent% (limit $block(ir_drop_pct)%)"
  }
  close $out
  puts $line
}

# One line of figures a stage, for the run record. Before placement the
# cells stand in a heap, so timing is left out there.
proc flow::report_stage {stage {timing 1}} {
  variable reports
  lassign [flow::cell_figures] count macros area
  set core [flow::core_area]
  set line [format "%s cells %d macros %d area_um2 %.0f core_um2 %.0f util %.1f" \
    $stage $count $macros $area $core [expr {100.0 * $area / $core}]]
  if {$timing} {
    append line [format " setup_slack_ns %.3f tns_ns %.2f hold_slack_ns %.3f" \
      [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
      -digits 3 > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
  }
  puts "FLOW $line"
  set out [open $reports/$stage.summary w]
  puts $out $line
  close $out
}
