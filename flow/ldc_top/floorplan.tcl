# Floorplan of the top level

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db_block [ord::get_db_block]
set site_width $tech(site_width)
set row_height $tech(row_height)

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc microns {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc instances_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Partitions and SRAMs
set partitions [instances_of $block(partition_master) $block(partition_pattern)]
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 instances of $block(partition_master), found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

set retbuf_west [instances_of $block(retbuf_master) $block(retbuf_west)]
set retbuf_east [instances_of $block(retbuf_master) $block(retbuf_east)]
if {[llength $retbuf_west] != 1 || [llength $retbuf_east] != 1} {
  error "floorplan: expected one west and one east $block(retbuf_master)"
}
set retbuf_master [[lindex $retbuf_west 0] getMaster]
set retbuf_width [microns [$retbuf_master getWidth]]
set retbuf_height [microns [$retbuf_master getHeight]]

# Band area
# The band holds the top's own cells and the return buffer. Flops count at
# the size of their scan twins, which the scan stage swaps in next.
set own_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $block(partition_master)} {
    continue
  }
  if {[info exists tech(scan_twin,[$master getName])]} {
    set master [[ord::get_db] findMaster [lindex $tech(scan_twin,[$master getName]) 0]]
  }
  set own_area [expr {$own_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set channel $block(channel)
lassign $block(core_margin) margin_x margin_y
lassign $block(die_size) die_width die_height
if {abs($die_width - (2 * $partition_width + 3 * $channel)) > 1e-6} {
  error "floorplan: the fixed die is [format %.2f $die_width] um wide, and two partitions with three channels take [format %.2f [expr {2 * $partition_width + 3 * $channel}]]"
}
set band_width [expr {$die_width - 2 * $margin_x}]
set band_bottom [expr {$margin_y + ceil((2 * $partition_height + 3 * $channel - $margin_y) / $row_height - 1e-6) * $row_height}]
set band_rows [expr {int(round(($die_height - $margin_y - $band_bottom) / $row_height))}]
if {$band_rows < 1 || abs($band_bottom + $band_rows * $row_height + $margin_y - $die_height) > 1e-6} {
  error "floorplan: the fixed die's band is not a whole number of rows"
}

initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
flow::make_tracks

# Partitions, u_cam0 north-west to u_cam3 south-east
set index 0
foreach inst $partitions {
  set x [expr {$channel + $index % 2 * ($partition_width + $channel)}]
  set y [expr {$channel + (1 - $index / 2) * ($partition_height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Rows only in the band, but for a few in the middle channel made below
foreach row [$db_block getRows] {
  if {[microns [[$row getBBox] yMin]] < $band_bottom - 1e-6} {
    odb::dbRow_destroy $row
  }
}
set core [$db_block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Pin lists
# A pattern BUS[LOW:HIGH] stands for those bits in that order.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
      continue
    }
    set found [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
    if {[llength $found] == 0} {
      error "floorplan: pin pattern $pattern matches no port"
    }
    lappend names {*}$found
  }
  return $names
}

# Return buffer SRAMs either side of the AXI pins, pins facing south
set north_names [ports_of $block(north_pins)]
set north_step [expr {$block(north_pitch_tracks) * $site_width}]
set axi_width [expr {([llength $north_names] - 1) * $north_step}]
set axi_start [snap_down [expr {($die_width - $axi_width) / 2.0}] $site_width]
set axi_end [expr {$axi_start + $axi_width}]

set retbuf_y [expr {$band_bottom + [snap_down [expr {$core_top - $retbuf_height - $band_bottom}] $row_height]}]
set west_x [snap_down [expr {$axi_start - $block(retbuf_clearance) - $retbuf_width}] $site_width]
set east_x [expr {[snap_down [expr {$axi_end + $block(retbuf_clearance)}] $site_width] + $site_width}]
if {$west_x < $core_left || $east_x + $retbuf_width > $core_right} {
  error "floorplan: the return buffer does not fit beside the AXI pins"
}
place_macro -macro_name [[lindex $retbuf_west 0] getName] -location [list $west_x $retbuf_y] -orientation R0 -exact
place_macro -macro_name [[lindex $retbuf_east 0] getName] -location [list $east_x $retbuf_y] -orientation R0 -exact
foreach inst [concat $retbuf_west $retbuf_east] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $block(retbuf_halo) -halo_width_y $block(retbuf_halo)

# Middle channel rows
# They hold the antenna diodes of the south partitions' inputs beside the
# pins, and the buffers of the long nets that reach those pins. The rows stay
# blocked up to the global route (grt.tcl).
set core_bottom [microns [$core yMin]]
set channel_low [expr {$channel + $partition_height}]
set channel_high [expr {2 * $channel + $partition_height}]
set site [[lindex [$db_block getRows] 0] getSite]
set first [expr {int(ceil(($channel_low - $core_bottom) / $row_height - 1e-6))}]
set last [expr {int(floor(($channel_high - $core_bottom) / $row_height + 1e-6)) - 1}]
if {$last < $first} {
  error "floorplan: no row fits in the middle channel"
}
set site_count [expr {int(round(($core_right - $core_left) / $site_width))}]
for {set index $first} {$index <= $last} {incr index} {
  odb::dbRow_create $db_block CHANNEL_ROW_$index $site \
    [expr {round($core_left * $dbu)}] [expr {round(($core_bottom + $index * $row_height) * $dbu)}] \
    [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $site_count [expr {round($site_width * $dbu)}]
}
create_blockage -region [list $core_left $channel_low $core_right $channel_high]

# North pins
set x $axi_start
foreach name $north_names {
  place_pin -pin_name $name -layer $block(north_pin_layer) -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $north_step}]
}

# West and east pins, north to south from the top row of the band
proc place_side {groups edge_x layer top step gap} {
  set y $top
  foreach group $groups {
    foreach name [ports_of $group] {
      place_pin -pin_name $name -layer $layer -location [list $edge_x $y] -force_to_die_boundary
      set y [expr {$y - $step}]
    }
    set y [expr {$y - $gap}]
  }
  return [expr {$y + $gap + $step}]
}

set track [dict get $tech(layer,$block(side_pin_layer)) pitch]
set side_step [expr {$block(side_pitch_tracks) * $track}]
set side_gap [snap_down $block(pin_group_gap) $track]
set side_top [snap_down [expr {$core_top - $side_step}] $track]
set west_low [place_side $block(west_pin_groups) 0 $block(side_pin_layer) $side_top $side_step $side_gap]
set east_low [place_side $block(east_pin_groups) $die_width $block(side_pin_layer) $side_top $side_step $side_gap]
if {min($west_low, $east_low) < $band_bottom} {
  error "floorplan: side pins reach below the band ([format %.2f [expr {min($west_low, $east_low)}]] < $band_bottom)"
}

# Utilization of the band, own cells and SRAMs over the band's core
set core_bottom [microns [[$db_block getCoreArea] yMin]]
set band_area [expr {$band_width * ($core_top - $band_bottom)}]
puts [format "FLOW floorplan die %.2f x %.2f partitions %.2f x %.2f channel %.2f band_core %.2f (%d rows) own_area_um2 %.0f band_util %.1f%% (target %.1f%%)" \
  $die_width $die_height $partition_width $partition_height $channel [expr {$band_rows * $row_height}] $band_rows \
  $own_area [expr {100.0 * $own_area / $band_area}] $block(target_util)]
puts [format "FLOW floorplan return buffer at %.2f and %.2f, y %.2f; AXI pins %.2f to %.2f; side pins down to %.2f (west) and %.2f (east)" \
  $west_x $east_x $retbuf_y $axi_start $axi_end $west_low $east_low]
