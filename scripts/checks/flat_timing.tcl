# Flat timing of the top with the partitions' routed netlists and parasitics, one mode at one corner

foreach name {TECH_SETUP CHECK_TOP_DIR CHECK_PART_DIR CHECK_CORNER CHECK_SDC CHECK_TOP_NETLIST CHECK_TOP_SPEF
              CHECK_PART_NETLIST CHECK_PART_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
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

# Libraries of the cells and SRAMs, and no model of the partition, which
# would stand in for its netlist
read_liberty $tech(lib,$corner)
foreach master [lsort -unique [concat $part_macros $block(macros)]] {
  if {$master ne $block(partition_master)} {
    read_liberty $tech(sram_dir)/lib/${master}_$tech(macro_corner,$corner).lib
  }
}
read_verilog $::env(CHECK_PART_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier $block(top)

# Parasitics ahead of the constraints, whose port budgets pick the register
# at the mean clock arrival, and again after them, since the timer keeps the
# nets it reduced while the constraints were read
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

# Drivers left without parasitics, apart from those that drive nothing
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin]] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {$loads > 0} {
    lappend unannotated $pin
  }
}
if {[llength $unannotated]} {
  puts "Drivers with loads and no parasitics: [lrange $unannotated 0 9]"
}

report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# Boundary hold: every path from or to a top port keeps the flow's hold
# margin, since the chip's port reference differs from the one the top was
# repaired against
set boundary_hold {}
set boundary_path {}
foreach path [concat [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1] \
                     [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1]] {
  set slack [get_property $path slack]
  if {$boundary_hold eq {} || $slack < $boundary_hold} {
    set boundary_hold $slack
    set boundary_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}
if {$boundary_hold eq {}} {
  error "no constrained path from or to a port"
}
set hold_margin $block(hold_margin)
puts [format "Boundary hold WNS %.3f ns (at least %.2f), %s" $boundary_hold $hold_margin $boundary_path]

set mode [lindex [split [file tail $::env(CHECK_SDC)] .] 1]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set failed [expr {$setup < 0.0 || $hold < 0.0 || $boundary_hold < $hold_margin || [llength $unannotated] > 0}]
puts [format "%-5s flat %-5s %-4s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns, boundary hold WNS %.3f ns, %d partitions, %d unannotated drivers with loads (%d in all)" \
  [expr {$failed ? "FAIL" : "PASS"}] $mode $corner $setup [sta::total_negative_slack -max] \
  $hold [sta::total_negative_slack -min] $boundary_hold [llength $partitions] [llength $unannotated] $listed]
exit $failed
