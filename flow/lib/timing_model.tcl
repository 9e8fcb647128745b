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
file rename -force $model.tmp $model
