# Floorplan of the camera partition
#
# Two strips of quad banks fill the south. The lower strip (banks 2 and 3) is
# flipped so its pins face north, the upper strip (banks 0 and 1) faces south,
# and the lanes sit in the channel between them. Everything else lives north
# of the upper strip and reaches the channel through the opening between
# banks 0 and 1, so that opening is kept at least block(min_opening) wide.

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width $tech(site_width)
set row_height $tech(row_height)

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Die and core
lassign $block(die) die_width die_height
set margin_x $block(core_margin)
set margin_y $row_height
initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
flow::make_tracks

set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros by master, in instance-name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set banks [macros_of $block(bank_master)]
set meshes [macros_of $block(mesh_master)]
if {[llength $banks] != 4 || [llength $meshes] != 1} {
  error "floorplan: expected 4 banks and 1 mesh buffer, found [llength $banks] and [llength $meshes]"
}
lassign $banks bank0 bank1 bank2 bank3
set bank_master [[$bank0 getMaster] getName]
set bank_width [expr {[[$bank0 getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$bank0 getMaster] getHeight] / double($dbu)}]
set mesh_width [expr {[[[lindex $meshes 0] getMaster] getWidth] / double($dbu)}]
set mesh_height [expr {[[[lindex $meshes 0] getMaster] getHeight] / double($dbu)}]

# Strips flush with the west and east core edges, on the site and row grid
set west_x $core_left
set east_x [expr {$core_left + floor(($core_right - $bank_width - $core_left) / $site_width) * $site_width}]
set opening [expr {$east_x - $west_x - $bank_width}]
if {$opening < $block(min_opening)} {
  error "floorplan: opening beside the upper strip is [format %.2f $opening] um, below $block(min_opening)"
}

set lower_y $core_bottom
set upper_y [expr {$core_bottom + [snap_up [expr {$bank_height + $block(channel_height)}] $row_height]}]
set mesh_y [expr {$core_bottom + [snap_up [expr {$upper_y + $bank_height + $block(mesh_gap) - $core_bottom}] $row_height]}]
if {$mesh_y + $mesh_height > $core_top} {
  error "floorplan: the mesh buffer does not fit under the top edge"
}

place_macro -macro_name [$bank2 getName] -location [list $west_x $lower_y] -orientation MX -exact
place_macro -macro_name [$bank3 getName] -location [list $east_x $lower_y] -orientation MX -exact
place_macro -macro_name [$bank0 getName] -location [list $west_x $upper_y] -orientation R0 -exact
place_macro -macro_name [$bank1 getName] -location [list $east_x $upper_y] -orientation R0 -exact
place_macro -macro_name [[lindex $meshes 0] getName] -location [list $west_x $mesh_y] -orientation MX -exact
foreach inst [concat $banks $meshes] {
  $inst setPlacementStatus FIRM
}

# Keep-outs around the macros
cut_rows -halo_width_x $block(bank_halo) -halo_width_y $block(bank_halo)

# Cells in the opening take routing from the wires that must pass there
set halo $block(bank_halo)
create_blockage -region [list [expr {$west_x + $bank_width + $halo}] [expr {$upper_y - $halo}] \
  [expr {$east_x - $halo}] [expr {$upper_y + $bank_height + $halo}]] -max_density $block(opening_density)

# Pins, grouped by where their logic sits, west to east
set die_top [expr {[[[ord::get_db_block] getDieArea] yMax] / double($dbu)}]
set pin_step [expr {$block(pin_pitch_tracks) * $site_width}]

# Ports in the order of the patterns, bits in ascending order
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    foreach name [lsort -dictionary $matched] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}

proc place_group {names start step layer die_top} {
  global block
  lassign $block(pin_size) width length
  set y [expr {$die_top - $length / 2.0}]
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $block(pin_size)
    set x [expr {$x + $step}]
  }
  return $x
}

set placed {}
foreach group $block(pin_groups) {
  lassign $group anchor patterns
  set names [ports_of $patterns]
  if {[llength $names] == 0} {
    error "floorplan: pin group '$patterns' matches no port"
  }
  lappend placed $anchor $names
}

set west_end [snap [expr {$core_left + $block(pin_edge_gap)}] $site_width]
set east_end [snap [expr {$core_right - $block(pin_edge_gap)}] $site_width]
set opening_centre [expr {$west_x + $bank_width + $opening / 2.0}]
set opening_start [snap [expr {$opening_centre - $block(opening_pin_offset) * $pin_step}] $site_width]

set west_x_next $west_end
set east_names {}
set opening_x_next $opening_start
foreach {anchor names} $placed {
  switch $anchor {
    west {
      set west_x_next [expr {[place_group $names $west_x_next $pin_step $block(pin_layer) $die_top] + $block(pin_group_gap)}]
    }
    opening {
      set opening_x_next [expr {[place_group $names $opening_x_next $pin_step $block(pin_layer) $die_top] + $block(pin_group_gap)}]
    }
    east {
      lappend east_names {*}$names
    }
  }
}
set east_start [snap [expr {$east_end - ([llength $east_names] - 1) * $pin_step}] $site_width]
if {$west_x_next > $opening_start || $opening_x_next > $east_start} {
  error "floorplan: pin groups overlap on the north edge"
}
place_group $east_names $east_start $pin_step $block(pin_layer) $die_top

# Outline for the target utilization, counting the scan flops that the next
# stage swaps in
lassign [flow::cell_figures] count macros area
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set plain [[$inst getMaster] getName]
  if {[info exists tech(scan_twin,$plain)]} {
    set twin [[ord::get_db] findMaster [lindex $tech(scan_twin,$plain) 0]]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [[$inst getMaster] getWidth]) * [$twin getHeight] / double($dbu) / $dbu}]
  }
}
set area [expr {$area + $scan_growth}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set util [expr {100.0 * $area / $core_area}]
set wanted [snap_up [expr {$area / ($block(target_util) / 100.0) / ($core_right - $core_left)}] $row_height]
puts [format "FLOW floorplan die %.2f x %.2f opening %.2f util %.1f%% with scan flops (target %.1f%%, die height %.2f for it)" \
  $die_width $die_height $opening $util $block(target_util) [expr {$wanted + 2 * $margin_y}]]
