# Setup slack of every endpoint and clock gate, on one level's final database
# or flat across the hierarchy, for endpoint_groups.py

foreach name {CHECK_VIEW CHECK_OUT CHECK_SLACK_MAX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set view $::env(CHECK_VIEW)

if {$view eq "level"} {
  # The flow's database with one corner's extraction
  foreach name {CHECK_DB CHECK_SPEF} {
    if {![file readable $::env($name)]} {
      error "cannot read $::env($name)"
    }
  }
  source [file dirname [info script]]/../../flow/lib/common.tcl
  set flow::corner_extraction 1
  flow::read_libraries
  read_db $::env(CHECK_DB)
  flow::set_rc
  flow::set_routing_layers

  # Parasitics ahead of the constraints, whose port budgets pick the register
  # at the mean clock arrival, and again after them
  read_spef $::env(CHECK_SPEF)
  flow::read_constraints propagated
  read_spef $::env(CHECK_SPEF)
} elseif {$view eq "flat"} {
  # Both final netlists and extractions, linked as the flat timing check does
  foreach name {TECH_SETUP CHECK_SDC CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_PART_NETLIST CHECK_PART_SPEF} {
    if {![file readable $::env($name)]} {
      error "cannot read $::env($name)"
    }
  }
  set corner $::env(CHECK_CORNER)
  source $::env(TECH_SETUP)
  source $::env(CHECK_PART_DIR)/setup.tcl
  set part_macros $block(macros)
  array unset block
  source $::env(CHECK_TOP_DIR)/setup.tcl

  read_liberty $tech(lib,$corner)
  foreach master [lsort -unique [concat $part_macros $block(macros)]] {
    if {$master ne $block(partition_master)} {
      read_liberty $tech(sram_dir)/lib/${master}_$tech(macro_corner,$corner).lib
    }
  }
  read_verilog $::env(CHECK_PART_NETLIST)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design -hier $block(top)

  set partitions [get_cells -quiet $block(partition_pattern) -filter "ref_name == $block(partition_master)"]
  if {[llength $partitions] == 0} {
    error "no $block(partition_master) matches $block(partition_pattern)"
  }
  proc read_parasitics {partitions} {
    read_spef $::env(CHECK_TOP_SPEF)
    foreach inst $partitions {
      read_spef -path [get_full_name $inst] $::env(CHECK_PART_SPEF)
    }
  }
  read_parasitics $partitions
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics $partitions
} else {
  error "CHECK_VIEW is level or flat, not $view"
}

set out [open $::env(CHECK_OUT).tmp w]
set period [get_property [get_clocks core_clk] period]
puts $out [format "period\t%.4f" $period]

# Endpoints, the worst path of each in each path group. A crossing's bound
# makes a group of its own, and recovery checks at reset pins come along too.
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $::env(CHECK_SLACK_MAX) -sort_by_slack] {
  set pin [get_property $path endpoint]
  set start [get_property $path startpoint]
  puts $out [format "end\t%.4f\t%s\t%s" [get_property $path slack] [get_full_name $pin] [get_full_name $start]]
  incr count
}

# Clock gates: the worst setup check at each gate's enable, met or not, over
# every path group, since a crossing's bound makes a group of its own
set gates 0
foreach cell [get_cells -hierarchical -quiet * -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $cell]
  set worst {}
  foreach path [find_timing_paths -path_delay max -to [get_pins $name/GATE] -group_path_count 1] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq {}} {
    puts $out "gate\tnone\t$name\t-"
  } else {
    puts $out [format "gate\t%.4f\t%s\t%s" [get_property $worst slack] $name \
      [get_full_name [get_property $worst startpoint]]]
  }
  incr gates
}
puts $out "end_count\t$count\t$gates"
close $out
file rename -force $::env(CHECK_OUT).tmp $::env(CHECK_OUT)
puts "RESULT endpoints $count gates $gates period_ns $period worst_ns [format %.4f [sta::worst_slack -max]]"
