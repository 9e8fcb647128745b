# Extraction of a routed block at the three RC corners of sign-off timing

foreach name {TECH_SETUP EXTRACT_BLOCK_DIR EXTRACT_DEF EXTRACT_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "extract: $name is not set"
    exit 1
  }
}
source $::env(TECH_SETUP)
source $::env(EXTRACT_BLOCK_DIR)/setup.tcl

read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach master $block(macros) {
  read_lef $tech(sram_dir)/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)

# Nominal extraction with the kit's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $tech(rcx_rules)
set prefix $::env(EXTRACT_PREFIX)
write_spef $prefix.typ.spef.tmp

# The kit's OpenRCX rules are nominal only. As in sign-off's timing, the slow
# corner takes every capacitance 12% up (maximum RC) and the fast one 12% down
# (minimum RC), with resistance as extracted. The SPEF's capacitance unit
# carries the factor, so the three files differ in that line alone.
set in [open $prefix.typ.spef.tmp]
set text [read $in]
close $in
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  puts "extract: no '*C_UNIT 1 PF' line in the nominal SPEF"
  exit 1
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set out [open $prefix.$corner.spef.tmp w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
}
foreach corner {slow typ fast} {
  file rename -force $prefix.$corner.spef.tmp $prefix.$corner.spef
}
puts "extract: [llength [[ord::get_db_block] getNets]] nets of [file tail $::env(EXTRACT_DEF)],\
  capacitance x1.12 slow, x1 typ, x0.88 fast"
