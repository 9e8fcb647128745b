# ECO stage: the changed nets routed with every other net held. In a session
# from the DEF, the held nets become special nets whose shapes are their
# wires, so that the router can neither move nor reroute them. The changed
# nets' routes are then spliced into the edited DEF, and the database is read
# back from it.

source [file dirname [info script]]/../lib/common.tcl

# The ECO's nets, and held nets that a route before this one could not
# clear, which are routed anew beside them
set changed {}
foreach path [list $flow::build/8_eco.nets $flow::build/9_route.released] {
  if {![file exists $path]} {
    continue
  }
  set list [open $path]
  foreach name [split [string trim [read $list]] \n] {
    dict set changed $name 1
  }
  close $list
}

flow::read_lefs
read_def $flow::build/8_eco.def
set db_block [ord::get_db_block]

# Each held net's wire as special boxes: wire shapes as they are, vias at the
# origin that their boxes give
set held 0
set held_nets {}
set boxes 0
set shape [odb::dbShape]
foreach net [$db_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $changed [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  lappend held_nets $net
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set low_x {}
      set low_y {}
      foreach via_box [$via getBoxes] {
        lappend low_x [$via_box xMin]
        lappend low_y [$via_box yMin]
      }
      set x [expr {[$box xMin] - [tcl::mathfunc::min {*}$low_x]}]
      set y [expr {[$box yMin] - [tcl::mathfunc::min {*}$low_y]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
}
puts "FLOW 9_route $held nets held as special wiring ($boxes boxes), [dict size $changed] nets to route"

lassign $::env(ECO_ROUTE_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -allow_congestion -congestion_report_file $flow::reports/9_route.congestion.rpt
set drc_report $flow::reports/9_route.drc.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report

# Held nets beside a violation that is left are released for the next route
set report [open $drc_report]
set released {}
foreach {- names} [regexp -all -inline {srcs:([^\n]*)} [read $report]] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $names] {
    if {![dict exists $changed $name] && $name ni $released} {
      lappend released $name
    }
  }
}
close $report
if {[llength $released] > 0} {
  set list [open $flow::build/9_route.released a]
  puts $list [join $released \n]
  close $list
  puts "FLOW 9_route held nets beside violations, released for another route: [join $released { }]"
  exit 3
}

# Only the changed nets' routes are taken from this session, so the special
# boxes of the held nets go before the DEF is written
foreach net $held_nets {
  odb::dbNet_destroySWires $net
}
write_def $flow::build/9_route.routed.def
