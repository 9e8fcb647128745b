# Picture of a routed block with only its clock gates, the registers below
# them and their clock wires left in, run in OpenROAD from the final DEF

source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/setup.tcl
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach master $block(macros) {
  read_lef $tech(sram_dir)/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
set db_block [ord::get_db_block]

# Gates, the registers below them and the nets between stay
set kept {}
set kept_nets {}
set gates 0
set registers 0
proc keep_tree {net} {
  upvar kept kept kept_nets kept_nets registers registers
  dict set kept_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    dict set kept [$inst getName] 1
    if {[string match clkbuf_* [$inst getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        keep_tree $out
      }
    } else {
      incr registers
    }
  }
}
foreach inst [$db_block getInsts] {
  if {[lsearch -exact $tech(clock_gates) [[$inst getMaster] getName]] < 0} {
    continue
  }
  dict set kept [$inst getName] 1
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    keep_tree $net
  }
  incr gates
}
foreach inst [$db_block getInsts] {
  if {![dict exists $kept [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$db_block getNets] {
  if {![$net isSpecial] && ![dict exists $kept_nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "FLOW gate picture: $gates gates, $registers registers below them"


set hidden {}
foreach control [list Nets/Power Nets/Ground Layers/Metal5 Layers/$block(supply_pin_layer)] {
  lappend hidden -display_option [list $control false]
}
set out $::env(PICTURE_OUT)
foreach width {720 640 560 480 400} {
  save_image -width $width {*}$hidden $out
  if {[file size $out] <= $::env(PICTURE_BYTES)} {
    puts "FLOW picture $out $width pixels wide, [file size $out] bytes"
    exit 0
  }
}
file delete $out
error "picture: no width keeps $out under $::env(PICTURE_BYTES) bytes"
