# Picture of the ECO's region from its final DEF, run in OpenROAD: the used
# spares and the changed nets highlighted over the decoder's corner

source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/setup.tcl
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach master $block(macros) {
  read_lef $tech(sram_dir)/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
set db_block [ord::get_db_block]

package require json
set file [open $::env(PICTURE_USED)]
set used [dict get [json::json2dict [read $file]] spares]
close $file
set file [open $::env(PICTURE_NETS)]
set nets [split [string trim [read $file]] \n]
close $file

# Only the changed nets' wires, the used spares and the cells on the changed
# nets stay in the picture's copy of the design
set shown {}
foreach name [dict keys $used] {
  dict set shown $name 1
}
set changed {}
foreach name $nets {
  set net [$db_block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name"
  }
  dict set changed [$net getName] 1
  foreach iterm [$net getITerms] {
    dict set shown [[$iterm getInst] getName] 1
  }
}
set boxes {}
foreach inst [$db_block getInsts] {
  if {[dict exists $shown [$inst getName]]} {
    lappend boxes [$inst getBBox]
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$db_block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {double($value) / $dbu}}]

set hidden {}
foreach control [list Nets/Power Nets/Ground Layers/Metal5 Layers/TopMetal1 Layers/$block(supply_pin_layer)] {
  lappend hidden -display_option [list $control false]
}
set out $::env(PICTURE_OUT)
foreach width {720 640 560 480 400} {
  save_image -area $area -width $width {*}$hidden $out
  if {[file size $out] <= $::env(PICTURE_BYTES)} {
    puts "FLOW picture $out $width pixels wide, [file size $out] bytes, area [join [lmap v $area {format %.0f $v}] { }] um"
    exit 0
  }
}
file delete $out
error "picture: no width keeps $out under $::env(PICTURE_BYTES) bytes"
