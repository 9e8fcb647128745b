# Stage: plain flops to their scan twins, scan enable joined, scan data left open

source [file dirname [info script]]/common.tcl
flow::open_stage 1_floorplan

set db_block [ord::get_db_block]
set db [ord::get_db]

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "scan_swap: no master $name"
}

proc excluded {name} {
  global block
  foreach pattern $block(scan_exclude) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set enable_port [$db_block findBTerm $block(scan_enable)]
if {$enable_port eq "NULL"} {
  error "scan_swap: no port $block(scan_enable)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $db_block $block(scan_enable)]
  $enable_port connect $enable_net
}

set swapped 0
set kept 0
foreach inst [$db_block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists tech(scan_twin,$plain)]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    incr kept
    continue
  }
  lassign $tech(scan_twin,$plain) scan_master scan_data scan_enable

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $db_block [find_master $scan_master] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm $scan_enable] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  incr swapped
}
puts "FLOW scan_swap swapped $swapped flops, kept $kept"

flow::report_stage 2_scan 0
flow::save_stage 2_scan
