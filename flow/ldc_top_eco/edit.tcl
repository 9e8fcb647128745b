# ECO stage: the mapped connections on the routed start, and the wires of the
# nets that they change taken off

source [file dirname [info script]]/../lib/common.tcl

flow::read_libraries
read_db $::env(ECO_START)
flow::read_constraints propagated
flow::set_rc

namespace eval eco {
  variable block [ord::get_db_block]
  variable changed {}
  variable connections 0
}

proc eco::net {name} {
  variable block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco::add_net {name} {
  variable block
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  odb::dbNet_create $block $name
}

# Spares, their tie nets and cells of the design may be dont_touch, which
# refuses a connection, so the mark is lifted for the edit and set again
proc eco::connect {inst_name pin_name net_name} {
  variable block
  variable connections
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  set net [eco::net $net_name]
  set marks {}
  foreach object [list $inst $net [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marks $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marks {
    $object setDoNotTouch 1
  }
  incr connections
}

# The endpoints serve the timing report of the ECO (endpoints.tcl)
proc eco::endpoint {pin} {
}

proc eco::changed {name} {
  variable changed
  lappend changed [eco::net $name]
}

source $::env(ECO_EDITS)

# The changed nets are routed anew in the next stage, with every other net
# held as it is
set wires 0
foreach net $eco::changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
set list [open $flow::build/8_eco.nets w]
foreach net $eco::changed {
  puts $list [$net getName]
}
close $list
puts "FLOW 8_eco $eco::connections connections made, [llength $eco::changed] nets changed, $wires of them had wires"

flow::save_stage 8_eco
