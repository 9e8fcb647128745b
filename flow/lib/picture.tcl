# Picture of a routed block from its final DEF, run in OpenROAD

source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/setup.tcl
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach master $block(macros) {
  read_lef $tech(sram_dir)/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# The supply grid would cover the signal wires
set hidden {}
foreach control [list Nets/Power Nets/Ground Layers/Metal5 Layers/$block(supply_pin_layer)] {
  lappend hidden -display_option [list $control false]
}

# Narrower until the file is small enough for the documents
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
