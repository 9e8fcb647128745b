# A faulted copy of a final layout for the spare check to fail on: one spare
# buffer used as a repair would use it, and nothing else changed. Its input
# leaves its tie for the net at a register's D pin, its output drives that
# pin, and it is moved one site east. Run in OpenROAD; writes FAULT_DEF.

foreach name {TECH_SETUP CHECK_BLOCK_DIR CHECK_DEF FAULT_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare_fault: $name is not set"
  }
}
source $::env(TECH_SETUP)
source $::env(CHECK_BLOCK_DIR)/setup.tcl
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach master $block(macros) {
  read_lef $tech(sram_dir)/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set db_block [ord::get_db_block]
set spare {}
foreach inst [$db_block getInsts] {
  if {[string match spare_*_buf_* [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq {}} {
  error "spare_fault: no spare buffer in $::env(CHECK_DEF)"
}

# The register nearest to it that is not a spare, and its D net
lassign [$spare getLocation] sx sy
set best {}
set best_d Inf
foreach inst [$db_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set d_pin [$inst findITerm D]
  if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set d [expr {abs($x - $sx) + abs($y - $sy)}]
  if {$d < $best_d} {
    set best_d $d
    set best $inst
  }
}
set d_pin [$best findITerm D]
set net [$d_pin getNet]
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
foreach iterm [$spare getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  $iterm disconnect
}
set out_net [odb::dbNet_create $db_block spare_fault_net]
$d_pin disconnect
$d_pin connect $out_net
[$spare findITerm A] connect $net
[$spare findITerm X] connect $out_net
$spare setPlacementStatus PLACED
$spare setLocation [expr {$sx + round($tech(site_width) * [[ord::get_db_tech] getDbUnitsPerMicron])}] $sy
puts "spare_fault: [$spare getName] moved one site east and placed, now buffers [$net getName] into [$best getName]/D"
file mkdir [file dirname $::env(FAULT_DEF)]
write_def $::env(FAULT_DEF)
