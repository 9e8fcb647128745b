# OpenRCX extraction of a routed DEF with the kit's rules

foreach name {TECH_SETUP CHECK_BLOCK_DIR CHECK_DEF CHECK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "extract: $name is not set"
    exit 1
  }
}
source $::env(TECH_SETUP)
source $::env(CHECK_BLOCK_DIR)/setup.tcl

read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach master $block(macros) {
  read_lef $tech(sram_dir)/lef/$master.lef
}
read_def $::env(CHECK_DEF)

extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $::env(CHECK_SPEF).tmp
file rename -force $::env(CHECK_SPEF).tmp $::env(CHECK_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets of [file tail $::env(CHECK_DEF)] to [file tail $::env(CHECK_SPEF)]"
