# Worst slack through each partition pin of the top, with the partition as its Liberty model or flat

foreach name {CHECK_VIEW TECH_SETUP CHECK_TOP_DIR CHECK_PART_DIR CHECK_CORNER CHECK_SDC CHECK_TOP_NETLIST
              CHECK_TOP_SPEF CHECK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set view $::env(CHECK_VIEW)
switch $view {
  model { set inputs {TECH_SETUP CHECK_SDC CHECK_TOP_NETLIST CHECK_TOP_SPEF} }
  flat { set inputs {TECH_SETUP CHECK_SDC CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_PART_NETLIST CHECK_PART_SPEF} }
  default { error "CHECK_VIEW is $view, not model or flat" }
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name names no readable file"
  }
}
set corner $::env(CHECK_CORNER)
set mode [lindex [split [file tail $::env(CHECK_SDC)] .] 1]
source $::env(TECH_SETUP)
source $::env(CHECK_PART_DIR)/setup.tcl
set part_macros $block(macros)
array unset block
source $::env(CHECK_TOP_DIR)/setup.tcl
set partition $block(partition_master)

# Libraries and netlists
read_liberty $tech(lib,$corner)
if {$view eq "model"} {
  # The partition's model comes from the top's macro folder, as sign-off
  # reads it, unless CHECK_PART_LIB names another
  foreach master $block(macros) {
    set library $tech(sram_dir)/lib/${master}_$tech(macro_corner,$corner).lib
    if {$master eq $partition && [info exists ::env(CHECK_PART_LIB)] && $::env(CHECK_PART_LIB) ne ""} {
      set library $::env(CHECK_PART_LIB)
    }
    if {![file readable $library]} {
      error "cannot read $library"
    }
    read_liberty $library
    if {$master eq $partition} {
      set shown [file normalize $library]
      if {[file type $library] eq "link"} {
        append shown " -> [file readlink $library]"
      }
      puts "Partition model $shown"
    }
  }
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design $block(top)
} else {
  foreach master [lsort -unique [concat $part_macros $block(macros)]] {
    if {$master ne $partition} {
      read_liberty $tech(sram_dir)/lib/${master}_$tech(macro_corner,$corner).lib
    }
  }
  read_verilog $::env(CHECK_PART_NETLIST)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design -hier $block(top)
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
read_spef $::env(CHECK_TOP_SPEF)
set instances [get_cells -quiet $block(partition_pattern) -filter "ref_name == $partition"]
if {[llength $instances] == 0} {
  error "no $partition matches $block(partition_pattern)"
}
if {$view eq "flat"} {
  foreach inst $instances {
    read_spef -path [get_full_name $inst] $::env(CHECK_PART_SPEF)
  }
}

# A netlist and an extraction of different routes leave loaded drivers
# without parasitics, and the layouts may be rebuilt between two sessions
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin]] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {$loads > 0} {
    lappend unannotated $pin
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] drivers with loads and no parasitics, such as [lrange $unannotated 0 4]"
}

# Boundary classes
# Pixel outputs and ready have classes of their own, the other pins are
# grouped by the first word of the port name.
proc boundary_class {port direction} {
  regsub {\[\d+\]$} $port {} base
  if {![regexp {^([a-z0-9]+)_} $base -> word]} {
    set word $base
  }
  if {$direction eq "output"} {
    return [expr {$word eq "pix" ? "pix_out" : "out_$word"}]
  }
  return [expr {$base eq "pix_ready" ? "pix_ready" : "in_$word"}]
}

# The partition's clock pins are left out, found by their driver on the top
proc clock_pin {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"] {
      if {[sta::is_clock $driver]} {
        return 1
      }
    }
  }
  return 0
}

# Worst slack through each pin
# Only paths from a register to a register count (SRAMs and, with the
# model, the partition itself are registers here). Paths from or to a top
# port are left out because their budgets are set against the mean clock
# arrival of all registers, which moves when the partition is flat.
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
set rows {}
set constrained 0
foreach inst $instances {
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction ni {input output} || ($direction eq "input" && [clock_pin $pin])} {
      continue
    }
    set port [lindex [split [get_full_name $pin] /] end]
    set class [boundary_class $port $direction]
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach path [find_timing_paths -from $launch -through $pin -to $capture -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path endpoint]] \
                       [get_full_name [get_property $path startpoint]]]
        }
      }
      if {$worst eq {}} {
        lappend rows [list $class $check [get_full_name $pin] none - -]
      } else {
        lassign $worst slack endpoint startpoint
        lappend rows [list $class $check [get_full_name $pin] [format %.4f $slack] $endpoint $startpoint]
        incr constrained
      }
    }
  }
}

# Table
set out [open $::env(CHECK_TABLE).tmp w]
puts $out "# liberty-flat view $view mode $mode corner $corner"
puts $out "# class check pin slack_ns endpoint startpoint"
foreach row $rows {
  puts $out [join $row " "]
}
close $out
file rename -force $::env(CHECK_TABLE).tmp $::env(CHECK_TABLE)
puts [format "liberty-flat %s %s %s: %d partitions, %d rows, %d with a path, setup WNS %.3f ns, hold WNS %.3f ns" \
  $view $mode $corner [llength $instances] [llength $rows] $constrained [sta::worst_slack -max] [sta::worst_slack -min]]
