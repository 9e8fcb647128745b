# Worst setup or hold slack at listed endpoints, on the level's final DEF
# with one corner and that corner's extraction, in the timer of sign-off

source [file dirname [info script]]/../../flow/lib/common.tcl

foreach name {CHECK_DEF CHECK_SPEF CHECK_ENDPOINTS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name names no readable file"
  }
}
set flow::corner_extraction 1
if {[info exists ::env(CHECK_CELL_LIB)] && $::env(CHECK_CELL_LIB) ne ""} {
  set tech(lib,$::env(FLOW_CORNER)) $::env(CHECK_CELL_LIB)
}
flow::read_libraries
flow::read_lefs
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
# The constraints as another run read them, where given, so that only the
# parasitics differ
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  # Sign-off writes them with capacitance in fF
  set_cmd_units -time ns -capacitance fF -resistance kohm
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} else {
  flow::read_constraints propagated
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(CHECK_SPEF)

proc find_terminal {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  if {$found eq ""} {
    set found [get_cells -quiet $name]
  }
  return $found
}

# Each line: setup or hold, the endpoint pin and the startpoint
set in [open $::env(CHECK_ENDPOINTS)]
foreach line [split [read $in] \n] {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line kind pin_name start_name
  set pin [find_terminal $pin_name]
  set start [find_terminal $start_name]
  set path {}
  if {$pin ne "" && $start ne ""} {
    set path [lindex [find_timing_paths -from $start -to $pin -path_delay [dict get {setup max hold min} $kind]] 0]
  }
  if {$path eq ""} {
    puts "SLACK $kind $pin_name none"
  } else {
    puts [format "SLACK %s %s %.4f" $kind $pin_name [get_property $path slack]]
  }
}
close $in
