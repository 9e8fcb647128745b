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
set bank_width [expr {[[$bank0 getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$bank0 getMaster] getHeight] / double($dbu)}]
set mesh_height [expr {[[[lindex $meshes 0] getMaster] getHeight] / double($dbu)}]

# Area to place: cells, the growth of the scan swap in the next stage, macros
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set cell_area [expr {$cell_area + $size}]
  if {[info exists tech(scan_twin,[$master getName])]} {
    set twin [[ord::get_db] findMaster [lindex $tech(scan_twin,[$master getName]) 0]]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
}
set area [expr {$cell_area + $scan_growth + $macro_area}]

# Outline
# The die is fixed, so the stage only checks that its core lies on the site
# and row grid and holds the bank strips, the opening and the mesh buffer.
set margin_x $block(core_margin)
set margin_y $row_height
lassign $block(die_size) die_width die_height
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
if {abs($core_width - [snap $core_width $site_width]) > 1e-6 || abs($core_height - [snap $core_height $row_height]) > 1e-6} {
  error "floorplan: the core of the fixed die, [format "%.3f x %.3f" $core_width $core_height] um, is off the site and row grid"
}

set least_width [snap_up [expr {2.0 * $bank_width + $block(min_opening) + $site_width}] $site_width]
set upper_offset [snap_up [expr {$bank_height + $block(channel_height)}] $row_height]
set mesh_offset [snap_up [expr {$upper_offset + $bank_height + $block(mesh_gap)}] $row_height]
set least_height [snap_up [expr {$mesh_offset + $mesh_height}] $row_height]
if {$core_width < $least_width - 1e-6 || $core_height < $least_height - 1e-6} {
  error "floorplan: the fixed core is smaller than the macros need ([format "%.2f x %.2f" $least_width $least_height] um)"
}
initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
flow::make_tracks

set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Strips flush with the west and east core edges, on the site and row grid
set west_x $core_left
set east_x [expr {$core_left + floor(($core_right - $bank_width - $core_left) / $site_width) * $site_width}]
set opening [expr {$east_x - $west_x - $bank_width}]
if {$opening < $block(min_opening)} {
  error "floorplan: opening beside the upper strip is [format %.2f $opening] um, below $block(min_opening)"
}

set lower_y $core_bottom
set upper_y [expr {$core_bottom + $upper_offset}]
set mesh_y [expr {$core_bottom + $mesh_offset}]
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

# Outline, for the run record
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "FLOW floorplan area %.0f um2 (cells %.0f, scan swap %.0f, macros %.0f) for %.1f%% and %.2f:1" \
  $area $cell_area $scan_growth $macro_area $block(target_util) $block(aspect_ratio)]
puts [format "FLOW floorplan die %.2f x %.2f core %.2f x %.2f opening %.2f util %.1f%% with scan flops" \
  $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $opening \
  [expr {100.0 * $area / $core_area}]]
