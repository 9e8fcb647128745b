# Clock tree by branch on a finished layout: buffers, leaves and sinks of the
# ungated tree and below the clock gates, with insertion delay and skew at
# one corner on the layout's extraction, each SRAM's advance against its aim,
# and the worst gating check

source [file dirname [info script]]/../flow/lib/common.tcl
source [file dirname [info script]]/../flow/lib/sram_clock.tcl

if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
  error "CHECK_SPEF is not set or missing"
}
flow::read_libraries
read_db $flow::build/10_fill.odb
flow::read_constraints propagated
flow::set_rc
read_spef $::env(CHECK_SPEF)

set db_block [ord::get_db_block]
set gate_masters $tech(clock_gates)

# Every buffer on a clock net counts as the tree's: the tree builder's, the
# SRAM clock buffers and the top's delay buffers ahead of each partition
proc is_tree_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Walk a clock net: buffers, leaves (buffers or gates driving sinks), sinks,
# gates below, and the register clock pins reached
proc walk {net} {
  global gate_masters
  set buffers 0
  set leaves 0
  set sinks {}
  set gates {}
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      incr buffers
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lassign [walk $out] b l s g
        incr buffers $b
        incr leaves $l
        lappend sinks {*}$s
        lappend gates {*}$g
      }
    } elseif {[lsearch -exact $gate_masters [[$inst getMaster] getName]] >= 0} {
      lappend gates $inst
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      incr direct
    }
  }
  if {$direct > 0} {
    incr leaves
  }
  list $buffers $leaves $sinks $gates
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value ne "" && $value ne "INF" && $value > -1e9 && $value < 1e9} {
      lappend values $value
    }
  }
  return $values
}

proc summary {label buffers leaves sinks} {
  set values [arrivals $sinks]
  set count [llength $sinks]
  if {[llength $values]} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  } else {
    lassign {0 0 0} low high mean
  }
  set per_leaf [expr {$leaves ? double($count) / $leaves : 0.0}]
  puts [format "TREE %-34s buffers %5d leaves %5d sinks %5d sinks_per_leaf %5.2f insertion_ns %.3f %.3f %.3f skew_ns %.3f timed %d" \
    $label $buffers $leaves $count $per_leaf $low $mean $high [expr {$high - $low}] [llength $values]]
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set net [$db_block findNet $clock_name]
  if {$net eq "NULL"} {
    continue
  }
  lassign [walk $net] buffers leaves pins gates
  set sinks {}
  set macro_pins {}
  foreach pin $pins {
    set inst [$db_block findInst [file dirname $pin]]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $pin
    } else {
      lappend sinks $pin
    }
  }
  summary "$clock_name ungated" $buffers $leaves $sinks
  if {[llength $macro_pins]} {
    summary "$clock_name macro pins" 0 0 $macro_pins
  }
  set gated_buffers 0
  set gated_leaves 0
  set gated_sinks {}
  set pending $gates
  set gate_count 0
  while {[llength $pending]} {
    set gate [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr gate_count
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} {
      continue
    }
    lassign [walk $out] b l s g
    incr gated_buffers $b
    incr gated_leaves $l
    lappend gated_sinks {*}$s
    lappend pending {*}$g
  }
  summary "$clock_name gated ($gate_count gates)" $gated_buffers $gated_leaves $gated_sinks
}

# Gating checks: setup at each clock gate's enable, at this corner
set gate_pins {}
foreach inst [$db_block getInsts] {
  if {[lsearch -exact $gate_masters [[$inst getMaster] getName]] >= 0} {
    lappend gate_pins [get_pins [$inst getName]/GATE]
  }
}
if {[llength $gate_pins]} {
  set paths [find_timing_paths -to $gate_pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no timed path reaches a clock gate's enable"
  }
  set worst [lindex $paths 0]
  puts [format "GATING worst setup slack %.3f ns of %d gates, at %s from %s" [get_property $worst slack] \
    [llength $gate_pins] [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
}

# SRAM clock advance: each SRAM's clock against the mean clock of the
# registers that capture its read data
if {[info exists block(sram_clock_aims)]} {
  dict for {name aim} $block(sram_clock_aims) {
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
      error "no SRAM $name"
    }
    lassign [flow::sram_clock_capture_arrival $inst] captures capture_arrival
    set arrival [flow::sram_clock_arrival $name/A_CLK]
    puts [format "SRAM %s corner %s arrival_ns %.3f captures %d at %.3f advance_ns %.3f aim_ns %.2f" \
      $name $::env(FLOW_CORNER) $arrival $captures $capture_arrival [expr {$capture_arrival - $arrival}] $aim]
  }
}
