# View: LEF abstract of the routed block

source [file dirname [info script]]/common.tcl
flow::read_lefs
read_db $flow::build/10_fill.odb

file mkdir $flow::build/views
set lef $flow::build/views/$block(top).lef
write_abstract_lef $lef.tmp

# The obstruction on the supply pin layer is grown until the straps merge,
# which closes the layer over the whole block. The level above routes between
# the straps, so that obstruction is replaced by the straps themselves.
set layer $block(supply_pin_layer)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set straps {}
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  error "abstract: no supply straps on $layer"
}

# The written obstructions are merged shapes cut into rectangles, some of
# them slivers beside a wide piece. The router spaces a wire from a sliver
# by the sliver's own width, and the deck then finds it too close to the wide
# metal (M5.e at the top). Every obstruction on the routing layers below the
# supply pin layer is therefore spaced as metal of the widest row of the
# layers' spacing tables.
set rule_width 10.0
set ruled_layers {}
foreach tech_layer [[ord::get_db_tech] getLayers] {
  if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getName] ne $layer} {
    lappend ruled_layers [$tech_layer getName]
  } elseif {[$tech_layer getName] eq $layer} {
    break
  }
}

set in [open $lef.tmp]
set lines [split [read $in] \n]
close $in
set out {}
set in_obs 0
set on_layer 0
set replaced 0
set ruled 0
foreach line $lines {
  set words [string map {";" ""} [string trim $line]]
  if {$words eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set on_layer [expr {[lindex $words 1] eq $layer}]
    if {$on_layer} {
      lappend out $line {*}[lsort -unique $straps]
      incr replaced
      continue
    }
    if {[lindex $words 1] in $ruled_layers && [llength $words] == 2} {
      lappend out "    LAYER [lindex $words 1] DESIGNRULEWIDTH $rule_width ;"
      incr ruled
      continue
    }
  } elseif {$in_obs && $words eq "END"} {
    set in_obs 0
    set on_layer 0
  }
  if {!$on_layer} {
    lappend out $line
  }
}
if {$replaced != 1} {
  error "abstract: found $replaced obstructions on $layer in the written LEF"
}
set file [open $lef.tmp w]
puts -nonewline $file [join $out \n]
close $file
file rename -force $lef.tmp $lef
puts "FLOW views abstract: [llength [lsort -unique $straps]] straps stand for the obstruction on $layer, $ruled obstruction layers spaced at width $rule_width ([join $ruled_layers {, }])"
