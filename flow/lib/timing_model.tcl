# View: Liberty model of the routed block at the one corner of FLOW_CORNER

source [file dirname [info script]]/common.tcl
if {[llength $flow::corners] != 1} {
  error "timing_model: set FLOW_CORNER to one corner"
}
set corner [lindex $flow::corners 0]
set views $flow::build/views
file mkdir $views

# The model is read from copies of the block's SDC files without
# set_driving_cell, since the driver would be counted into every arc.
set source_dir [file dirname $::env(BLOCK_SDC)]
set copies [lsort -unique [concat [list $::env(BLOCK_SDC)] [glob -nocomplain -directory $source_dir $block(top).*.sdc]]]
set dropped 0
foreach path $copies {
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  set skipping 0
  foreach line $lines {
    if {$skipping || [regexp {^\s*set_driving_cell\M} $line]} {
      set skipping [string match {*\\} [string trimright $line]]
      incr dropped
      continue
    }
    lappend kept $line
  }
  set out [open $views/[file tail $path] w]
  puts $out "# Copy of $path without set_driving_cell, written by flow/lib/timing_model.tcl"
  puts -nonewline $out [join $kept \n]
  close $out
}
set ::env(BLOCK_SDC) $views/[file tail $::env(BLOCK_SDC)]
puts "FLOW views $corner: $dropped set_driving_cell lines left out of [llength $copies] SDC files"

if {![info exists ::env(FLOW_SPEF)] || ![file readable $::env(FLOW_SPEF)]} {
  error "timing_model: FLOW_SPEF names no readable extraction at the $corner corner"
}
set flow::corner_extraction 1
flow::open_stage 10_fill propagated
read_spef $::env(FLOW_SPEF)

set model $views/$block(top).$corner.lib
write_timing_model -library_name $block(top)_$corner -cell_name $block(top) $model.tmp

# The model's clock tree paths reach the latest and the earliest sink, and
# the earliest is an SRAM clocked ahead by its advance. A level above that
# balances its registers against the block's needs their mean, so the model
# carries it in a comment: late at the slow corner, early at the fast one,
# from the clock pin at zero slew.
set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend arrivals [get_property $pin $property]
}
if {![llength $arrivals]} {
  error "timing_model: no register clock pin"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set in [open $model.tmp]
set text [read $in]
close $in
set out [open $model.tmp w]
puts $out [format "/* register clock latency mean %.4f ns over %d registers */" $mean [llength $arrivals]]
puts -nonewline $out $text
close $out
file rename -force $model.tmp $model
puts [format "FLOW views %s: register clock latency mean %.3f ns over %d registers" $corner $mean [llength $arrivals]]
