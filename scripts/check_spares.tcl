# Spare-cell items of the floorplan checks, on a placed DEF (plan, Spare
# cells). Sourced by a floorplan check after the design is read, with its
# 'check' procedure and the block's settings loaded. Items:
#
#   spare_kinds        spares of each kind and their ties, against the module
#                      of the settings, and the module count against the plan;
#                      with CHECK_USED_SPARES, the list of a metal-only ECO,
#                      also the spares that it left of each kind
#   spare_distance     the largest distance from a register to the nearest
#                      spare of each kind, through the register's own region
#   spare_utilization  utilization with and without the spares, and their
#                      share against the plan's budget

source [file join [file dirname [info script]] .. flow lib spares.tcl]

proc spare_items {util_with area_base} {
  global block tech
  set db_block [ord::get_db_block]

  # Kinds: every module holds the module of the settings
  set counts {}
  set modules {}
  foreach inst [$db_block getInsts] {
    if {![spares::is_spare $inst]} {
      continue
    }
    if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} {
      continue
    }
    lappend modules $number
    if {[spares::is_tie $inst]} {
      dict incr counts tie
    } else {
      dict incr counts [spares::kind_of [[$inst getMaster] getName]]
    }
  }
  set modules [lsort -unique $modules]
  set n [llength $modules]
  set faults {}
  set parts {}
  foreach {kind count} [spares::module_kinds] {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    lappend parts "$kind $have"
    if {$have != $n * $count} {
      lappend faults "$kind $have, not [expr {$n * $count}]"
    }
  }
  set ties [expr {[dict exists $counts tie] ? [dict get $counts tie] : 0}]
  if {$ties == 0 && $n > 0} {
    lappend faults "no tie cells"
  }
  if {$n < $block(spare_modules) || $n > $block(spare_modules_max)} {
    lappend faults "$n modules, plan $block(spare_modules) to $block(spare_modules_max)"
  }
  set left ""
  if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
    package require json
    set file [open $::env(CHECK_USED_SPARES)]
    set used [dict get [json::json2dict [read $file]] spares]
    close $file
    set used_counts {}
    foreach name [dict keys $used] {
      set inst [$db_block findInst $name]
      if {$inst eq "NULL" || ![spares::is_spare $inst]} {
        lappend faults "used spare $name missing"
        continue
      }
      dict incr used_counts [spares::kind_of [[$inst getMaster] getName]]
    }
    set kept {}
    foreach {kind count} [spares::module_kinds] {
      set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      set taken [expr {[dict exists $used_counts $kind] ? [dict get $used_counts $kind] : 0}]
      lappend kept "$kind [expr {$have - $taken}]"
    }
    set left "; after the ECO's [dict size $used] used spares, left: [join $kept {, }]"
  }
  check spare_kinds [expr {$n > 0 && [llength $faults] == 0}] \
    "$n modules: [join $parts {, }], ties $ties$left[expr {[llength $faults] ? "; [join $faults {, }]" : ""}]"

  # Distances through the register's own region
  spares::build_grid
  set registers [spares::registers]
  set worst_all 0.0
  set parts {}
  set unreached 0
  set over {}
  foreach item [spares::worst_distances $registers] {
    lassign $item kind worst reg missing at
    set worst_all [expr {max($worst_all, $worst)}]
    lappend parts [format "%s %.0f" $kind $worst]
    set unreached [expr {max($unreached, $missing)}]
    if {$worst > $block(spare_distance)} {
      lappend over [format "%s %.0f um at %s" $kind $worst $reg]
    }
  }
  check spare_distance [expr {[llength $registers] > 0 && $unreached == 0 && [llength $over] == 0}] \
    [format "worst um from %d registers, at most %.0f: %s%s%s" [llength $registers] $block(spare_distance) \
      [join $parts {, }] [expr {$unreached ? "; $unreached registers reach no spare" : ""}] \
      [expr {[llength $over] ? "; [join $over {, }]" : ""}]]

  # Utilization with and without the spares
  set spare_area [spares::area]
  set util_without [expr {$util_with * ($area_base - $spare_area) / $area_base}]
  set share [expr {$util_with - $util_without}]
  check spare_utilization [expr {$share <= $block(spare_budget) && abs($util_with - $block(target_util)) <= $block(util_tolerance)}] \
    [format "%.2f%% with spares, %.2f%% without; spares and ties %.0f um2, %.2f points, budget %.2f" \
      $util_with $util_without $spare_area $share $block(spare_budget)]
}
