# View: netlist of the finished block with its supply connections

source [file dirname [info script]]/common.tcl
flow::read_libraries
read_db $flow::build/10_fill.odb

file mkdir $flow::build/views
set netlist $flow::build/views/$block(top).supply.v
write_verilog -include_pwr_gnd $netlist.tmp
file rename -force $netlist.tmp $netlist

set supplies 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supplies [llength [$net getITerms]]
  }
}
puts "FLOW views supply netlist: $supplies supply pins connected"
