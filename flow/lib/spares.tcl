# Spare cells: procedures that the spare stage and the checks share
#
# A spare module is a group of gates and scan flops of the settings'
# block(spare_module), with their tie cells, placed together and fixed. Every
# spare instance is named
#
#     spare_<module number>_<kind>_<copy>     e.g. spare_07_nand2_1
#     spare_<module number>_tie_<copy>        its tie cells
#
# where <kind> is the master's name without the library prefix. Distances are
# measured in the register's own region: a grid over the core, in which a
# point can be crossed only where rows lie (cut_rows takes them away under the
# macros and their halos), and spares may stand only where no blockage lies.

namespace eval spares {
  variable prefix spare_
  # One row high, so that the narrowest rows between two halos are crossed
  variable grid $::tech(row_height)
}

proc spares::um {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Kind of a master: its name without the library prefix
proc spares::kind_of {master_name} {
  regsub {^sg13g2_} $master_name {} kind
  return $kind
}

proc spares::is_spare {inst} {
  variable prefix
  string match "$prefix*" [$inst getName]
}

proc spares::is_tie {inst} {
  string match "*_tie_*" [$inst getName]
}

# Kinds and counts of one module: {kind count ...}, ties excluded
proc spares::module_kinds {} {
  global block
  set kinds {}
  foreach {master count} $block(spare_module) {
    lappend kinds [spares::kind_of $master] $count
  }
  return $kinds
}

# Registers: flops that are not spares, by the scan masters of the kit
proc spares::registers {} {
  global tech
  set masters {}
  foreach name [array names tech scan_twin,*] {
    lappend masters [lindex $tech($name) 0] [lindex [split $name ,] 1]
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0 && ![spares::is_spare $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc spares::centre {inst} {
  set box [$inst getBBox]
  list [spares::um [expr {([$box xMin] + [$box xMax]) / 2}]] [spares::um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The grid: cells whose centre lies in a row can be crossed (open), and those
# of them outside every blockage can hold spares (free). Regions are the
# connected parts of the open cells.
proc spares::build_grid {} {
  variable grid
  variable x0
  variable y0
  variable nx
  variable ny
  variable open
  variable free
  variable region
  variable regions
  set db_block [ord::get_db_block]
  set core [$db_block getCoreArea]
  set x0 [spares::um [$core xMin]]
  set y0 [spares::um [$core yMin]]
  set nx [expr {int(ceil(([spares::um [$core xMax]] - $x0) / $grid))}]
  set ny [expr {int(ceil(([spares::um [$core yMax]] - $y0) / $grid))}]
  array unset open
  array unset free
  array unset region
  foreach row [$db_block getRows] {
    set box [$row getBBox]
    set rx0 [spares::um [$box xMin]]
    set rx1 [spares::um [$box xMax]]
    set ry0 [spares::um [$box yMin]]
    set ry1 [spares::um [$box yMax]]
    set j0 [expr {max(0, int(ceil(($ry0 - $y0) / $grid - 0.5)))}]
    set j1 [expr {min($ny - 1, int(floor(($ry1 - $y0) / $grid - 0.5)))}]
    for {set j $j0} {$j <= $j1} {incr j} {
      set cy [expr {$y0 + ($j + 0.5) * $grid}]
      if {$cy < $ry0 || $cy >= $ry1} {
        continue
      }
      set i0 [expr {max(0, int(ceil(($rx0 - $x0) / $grid - 0.5)))}]
      set i1 [expr {min($nx - 1, int(floor(($rx1 - $x0) / $grid - 0.5)))}]
      for {set i $i0} {$i <= $i1} {incr i} {
        set open($i,$j) 1
        set free($i,$j) 1
      }
    }
  }
  foreach blockage [$db_block getBlockages] {
    set box [$blockage getBBox]
    set i0 [expr {max(0, int(floor(([spares::um [$box xMin]] - $x0) / $grid)))}]
    set i1 [expr {min($nx - 1, int(floor(([spares::um [$box xMax]] - $x0) / $grid)))}]
    set j0 [expr {max(0, int(floor(([spares::um [$box yMin]] - $y0) / $grid)))}]
    set j1 [expr {min($ny - 1, int(floor(([spares::um [$box yMax]] - $y0) / $grid)))}]
    for {set j $j0} {$j <= $j1} {incr j} {
      for {set i $i0} {$i <= $i1} {incr i} {
        unset -nocomplain free($i,$j)
      }
    }
  }
  # Regions: connected parts of the free cells. The open cells of a
  # blockage (the partition's opening) belong to the region nearest to them
  # through open cells, so a register there counts to one side.
  set regions 0
  foreach key [lsort [array names free]] {
    if {[info exists region($key)]} {
      continue
    }
    incr regions
    set region($key) $regions
    set queue [list $key]
    while {[llength $queue]} {
      set next {}
      foreach cell $queue {
        lassign [split $cell ,] i j
        foreach {di dj} {1 0 -1 0 0 1 0 -1} {
          set neighbour "[expr {$i + $di}],[expr {$j + $dj}]"
          if {[info exists free($neighbour)] && ![info exists region($neighbour)]} {
            set region($neighbour) $regions
            lappend next $neighbour
          }
        }
      }
      set queue $next
    }
  }
  set queue [array names region]
  while {[llength $queue]} {
    set next {}
    foreach cell $queue {
      lassign [split $cell ,] i j
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set neighbour "[expr {$i + $di}],[expr {$j + $dj}]"
        if {[info exists open($neighbour)] && ![info exists region($neighbour)]} {
          set region($neighbour) $region($cell)
          lappend next $neighbour
        }
      }
    }
    set queue $next
  }
}

# Grid cell of a point, or the nearest open cell within five steps
proc spares::cell_at {x y} {
  variable grid
  variable x0
  variable y0
  variable open
  set i [expr {int(floor(($x - $x0) / $grid))}]
  set j [expr {int(floor(($y - $y0) / $grid))}]
  for {set r 0} {$r <= 5} {incr r} {
    for {set di -$r} {$di <= $r} {incr di} {
      set dj [expr {$r - abs($di)}]
      foreach cell [list "[expr {$i + $di}],[expr {$j + $dj}]" "[expr {$i + $di}],[expr {$j - $dj}]"] {
        if {[info exists open($cell)]} {
          return $cell
        }
      }
    }
  }
  return {}
}

# Distance in um from every open cell to the nearest of the given cells,
# stepping between neighbouring open cells only (a breadth-first search)
proc spares::distances {sources var} {
  variable grid
  variable open
  upvar $var distance
  array unset distance
  set queue {}
  foreach cell $sources {
    if {$cell ne {} && ![info exists distance($cell)]} {
      set distance($cell) 0.0
      lappend queue $cell
    }
  }
  set step 0
  while {[llength $queue]} {
    incr step
    set next {}
    foreach cell $queue {
      lassign [split $cell ,] i j
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set neighbour "[expr {$i + $di}],[expr {$j + $dj}]"
        if {[info exists open($neighbour)] && ![info exists distance($neighbour)]} {
          set distance($neighbour) [expr {$step * $grid}]
          lappend next $neighbour
        }
      }
    }
    set queue $next
  }
}

# Largest distance from a register to the nearest spare of each kind, by
# region: a list of {kind worst_um register region unreached}
proc spares::worst_distances {registers} {
  variable region
  set by_kind {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spares::is_spare $inst] || [spares::is_tie $inst]} {
      continue
    }
    dict lappend by_kind [spares::kind_of [[$inst getMaster] getName]] [spares::cell_at {*}[spares::centre $inst]]
  }
  set cells {}
  foreach reg $registers {
    lappend cells $reg [spares::cell_at {*}[spares::centre $reg]]
  }
  set result {}
  foreach {kind count} [spares::module_kinds] {
    set sources [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : {}}]
    spares::distances $sources distance
    set worst 0.0
    set worst_reg {}
    set unreached 0
    foreach {reg cell} $cells {
      if {$cell eq {} || ![info exists distance($cell)]} {
        incr unreached
        continue
      }
      if {$distance($cell) > $worst} {
        set worst $distance($cell)
        set worst_reg [$reg getName]
      }
    }
    lappend result [list $kind $worst $worst_reg $unreached [expr {$worst_reg eq {} ? {} : [spares::centre [[ord::get_db_block] findInst $worst_reg]]}]]
  }
  return $result
}

# Area of the spares and their ties, in um2
proc spares::area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[spares::is_spare $inst]} {
      set master [$inst getMaster]
      set area [expr {$area + [spares::um [$master getWidth]] * [spares::um [$master getHeight]]}]
    }
  }
  return $area
}
