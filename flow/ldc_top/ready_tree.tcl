# Fanout trees of the pixel ready inputs, and the pixel output drivers
#
# Each pixN_ready is the select of one multiplexer cell in front of every
# register of its output slice (ldc_ready_mux), with 1.48 ns inside at the
# 170 MHz grade. Synthesis drives those selects through chains of buffers
# and inverter pairs, which repair then grew and hold repair delayed on the
# shared trunk. Here the chains go, the input buffer drives one level of
# buffers, each over a cluster of at most block(ready_leaves) select pins,
# and the tree's cells and nets are left untouched by later repairs, so that
# any hold delay goes between the multiplexers and their registers. Hold
# repair on the routes otherwise sized tree buffers down to add delay, which
# every select of the cluster then paid in setup.

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaves_max $block(ready_leaves)
set buffer_master [[ord::get_db] findMaster $block(ready_buffer)]
foreach port {0 1 2 3} {
  set port_net [[$db_block findBTerm pix${port}_ready] getNet]
  set input_buffer {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend input_buffer [$iterm getInst]
    }
  }
  if {[llength $input_buffer] != 1} {
    error "ready_tree: pix${port}_ready drives [llength $input_buffer] cells, not its input buffer alone"
  }
  set trunk [[[lindex $input_buffer 0] findITerm X] getNet]
  [lindex $input_buffer 0] swapMaster $buffer_master
  [lindex $input_buffer 0] setDoNotTouch 1

  # Select pins, and the buffers and inverters between them and the trunk
  set selects {}
  set chain {}
  set pending [list $trunk]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "S" && [regexp {u_\w+_mux\.g_bit} [$inst getName]]} {
        lappend selects $iterm
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend chain $inst
        lappend pending [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
      } else {
        error "ready_tree: pix${port}_ready reaches [$inst getName]/[[$iterm getMTerm] getName], not a multiplexer select"
      }
    }
  }
  if {![llength $selects]} {
    error "ready_tree: pix${port}_ready reaches no multiplexer select"
  }

  # The chains go; every select sees the ready itself, since each chain
  # between the trunk and a select inverts an even number of times in the
  # netlist's function
  foreach iterm $selects {
    $iterm disconnect
  }
  foreach inst $chain {
    set out [[$inst findITerm [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" : "Y"}]] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }

  # One level of buffers over clusters of selects, west to east
  set loads {}
  foreach iterm $selects {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  set count [llength $loads]
  set groups [expr {($count + $leaves_max - 1) / $leaves_max}]
  if {$groups > 8} {
    error "ready_tree: pix${port}_ready has $count selects, more than one level of buffers can drive"
  }
  set loads [lsort -integer -index 1 $loads]
  set nets [list [$port_net getName] [$trunk getName]]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last [expr {($group + 1) * $count / $groups - 1}]
    set name ready_pix${port}_$group
    set buffer [odb::dbInst_create $db_block $buffer_master $name]
    set net [odb::dbNet_create $db_block ${name}_net]
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach load [lrange $loads $first $last] {
      lassign $load iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set size [expr {$last - $first + 1}]
    $buffer setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend nets ${name}_net
  }
  # By the net objects, since a name can also fit an instance
  foreach name $nets {
    [$db_block findNet $name] setDoNotTouch 1
  }
  puts "FLOW ready_tree pix${port}_ready $count selects on $groups buffers, [llength $chain] cells of synthesis removed,\
    input buffer [[[lindex $input_buffer 0] getMaster] getName]"
}

# Pixel output drivers
# Hold repair put buf_1 cells and delay cells on the nets between the output
# buffers and the pins, where each drives the pin's load at a slow corner
# delay of up to 0.5 ns for 0.15 ns at the fast one. The output buffers are
# block(output_buffer) and left untouched with their pin nets, so that hold
# delay goes between the slice registers and the buffers.
set output_master [[ord::get_db] findMaster $block(output_buffer)]
set outputs 0
foreach port [$db_block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || ![string match $block(trim_port_pattern) [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 1} {
    error "ready_tree: [$port getName] is not driven by an output buffer alone"
  }
  $driver swapMaster $output_master
  $driver setDoNotTouch 1
  $net setDoNotTouch 1
  incr outputs
}
puts "FLOW ready_tree $outputs pixel output buffers $block(output_buffer)"
