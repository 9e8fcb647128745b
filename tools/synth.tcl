# Synthesis of one block with gatesyn; tools/tools.mk passes the settings in the environment

source $::env(TECH_SETUP)
set top $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)

# Libraries, standard cells first since they set the units
read_liberty -dont_use $tech(dont_use) $tech(lib,slow)
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $tech(sram_dir)/lib/${macro}_$tech(macro_corner,slow).lib
}
read_lef -tech $tech(tech_lef)
read_lef -library $tech(cell_lef)
foreach macro $::env(SYNTH_MACROS) {
  read_lef -library $tech(sram_dir)/lef/$macro.lef
}
set_wire_rc -signal -resistance [lindex $tech(wire_rc,signal) 0] -capacitance [lindex $tech(wire_rc,signal) 1]

# Registers stay as written, so that the RTL and netlist pair one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tech(tiehi) -low $tech(tielo)

read_rtl -top $top {*}$::env(SYNTH_FILES)
# The constraints source sign-off's port budget procedures from /opt/signoff
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates are instantiated; an always-enabled one would go without dont_touch
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# The inner stages guide the equivalence check of the netlist
set stages [file dirname $::env(SYNTH_OUT)]/stages
file delete -force $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

file mkdir $::env(SYNTH_REPORTS)
report_results
report_cell_usage > $::env(SYNTH_REPORTS)/synth.cells.rpt
report_estimate > $::env(SYNTH_REPORTS)/synth.estimate.rpt
report_checks -path_count 5 > $::env(SYNTH_REPORTS)/synth.setup.rpt
write_netlist $::env(SYNTH_OUT)
