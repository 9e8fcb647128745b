# Setup and hold of the ECO's endpoints at one corner, on that corner's
# extraction: the registers whose input the ECO changed and the new ones

source [file dirname [info script]]/../lib/common.tcl
set flow::corner_extraction 1
flow::open_stage 10_fill propagated
read_spef $::env(ECO_SPEF)

# The edits name the endpoints; the rest of them is not needed here
namespace eval eco {
  variable pins {}
}
proc eco::add_net {args} {}
proc eco::connect {args} {}
proc eco::changed {args} {}
proc eco::endpoint {pin} {
  lappend eco::pins [get_pins $pin]
}
source $::env(ECO_EDITS)
set pins $eco::pins
if {[llength $pins] == 0} {
  error "endpoints: the edits name no endpoint"
}

set corner [lindex $flow::corners 0]
foreach kind {max min} name {setup hold} {
  set worst Inf
  foreach pin $pins {
    set path [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
    if {[llength $path] == 0} {
      error "endpoints: no $name path to [get_full_name $pin]"
    }
    set slack [get_property [lindex $path 0] slack]
    puts [format "FLOW eco endpoint %s %s %s %.3f ns" $corner $name [get_full_name $pin] $slack]
    set worst [expr {min($worst, $slack)}]
  }
  puts [format "FLOW eco endpoints %s %s worst %.3f ns over %d endpoints" $corner $name $worst [llength $pins]]
}
