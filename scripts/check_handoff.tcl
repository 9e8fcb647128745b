# Hand-off views of one level read back in OpenROAD, one session a CHECK_PART

foreach name {TECH_SETUP CHECK_BLOCK_DIR CHECK_LEVEL CHECK_PART CHECK_HANDOFF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  handoff: $name is not set"
    exit 1
  }
}
source $::env(TECH_SETUP)
source $::env(CHECK_BLOCK_DIR)/setup.tcl
set level $::env(CHECK_LEVEL)
set part $::env(CHECK_PART)
set dir $::env(CHECK_HANDOFF)/$level
set failures {}
set notes {}

proc fail {message} {
  lappend ::failures $message
  puts "  fault: $message"
}

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
    return 0
  }
  return 1
}

# A macro that is itself handed off comes from its hand-off folder, an SRAM from the kit
proc macro_file {master kind corner} {
  global tech
  set handed $::env(CHECK_HANDOFF)/$master/$master
  switch $kind {
    lef {
      if {[file exists $handed.lef]} { return $handed.lef }
      return $tech(sram_dir)/lef/$master.lef
    }
    lib {
      if {[file exists $handed.$corner.lib]} { return $handed.$corner.lib }
      return $tech(sram_dir)/lib/${master}_$tech(macro_corner,$corner).lib
    }
  }
}

proc read_kit_lefs {} {
  global tech block
  read_lef $tech(tech_lef)
  read_lef $tech(cell_lef)
  foreach master $block(macros) {
    read_lef [macro_file $master lef slow]
  }
}

proc read_kit_libraries {corners} {
  global tech block
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $tech(lib,$corner)
    foreach master $block(macros) {
      read_liberty -corner $corner [macro_file $master lib $corner]
    }
  }
}

proc link_netlist {path} {
  global level
  read_verilog $path
  link_design $level
  set block [ord::get_db_block]
  list [llength [$block getInsts]] [llength [$block getBTerms]]
}

proc finish {} {
  global level part failures notes
  if {[llength $failures]} {
    puts "FAIL  handoff $level $part: [join $failures {; }]"
    exit 1
  }
  puts "PASS  handoff $level $part: [join $notes {, }]"
  exit 0
}

if {[catch {
  switch $part {
    views {
      # The abstract against the three models: same signal pins, one block cell
      if {![need $dir/$level.lef]} { finish }
      read_kit_lefs
      read_lef $dir/$level.lef
      set master [[ord::get_db] findMaster $level]
      if {$master eq "NULL" || $master eq ""} {
        fail "$level.lef has no macro $level"
        finish
      }
      if {[$master getType] ne "BLOCK"} {
        fail "$level.lef gives class [$master getType], not BLOCK"
      }
      set lef_pins {}
      set supplies {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supplies [$mterm getName]
        } else {
          lappend lef_pins [$mterm getName]
        }
      }
      set lef_pins [lsort $lef_pins]
      if {[llength $supplies] < 2} {
        fail "$level.lef has supply pins {$supplies}"
      }
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      lappend notes [format "LEF %.2f x %.2f um, %d signal pins, supplies %s" \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
        [llength $lef_pins] [join $supplies /]]

      set corners {slow typ fast}
      define_corners {*}$corners
      foreach corner $corners {
        if {![need $dir/$level.$corner.lib]} { continue }
        read_liberty -corner $corner $dir/$level.$corner.lib
        set cells [get_lib_cells -quiet ${level}_$corner/$level]
        if {[llength $cells] != 1} {
          fail "$level.$corner.lib has no cell $level in library ${level}_$corner"
          continue
        }
        set lib_pins {}
        foreach pin [get_lib_pins ${level}_$corner/$level/*] {
          if {![$pin is_bus]} {
            lappend lib_pins [get_name $pin]
          }
        }
        set lib_pins [lsort $lib_pins]
        if {$lib_pins ne $lef_pins} {
          set only_lef {}
          set only_lib {}
          foreach pin $lef_pins {
            if {$pin ni $lib_pins} { lappend only_lef $pin }
          }
          foreach pin $lib_pins {
            if {$pin ni $lef_pins} { lappend only_lib $pin }
          }
          fail "$level.$corner.lib pins differ from the LEF: [llength $only_lef] only in the LEF\
            ([lrange $only_lef 0 3]), [llength $only_lib] only in the model ([lrange $only_lib 0 3])"
        }
      }
      lappend notes "slow, typ and fast models with the LEF's pins"
    }
    func - func_170 - shift {
      # The netlist linked on the kit's cells and the handed-off views of
      # any partition, both extractions read, then the mode's constraints
      foreach file [list $level.v $level.slow.spef $level.fast.spef $level.$part.sdc] {
        if {![need $dir/$file]} { finish }
      }
      read_kit_lefs
      read_kit_libraries {slow fast}
      lassign [link_netlist $dir/$level.v] instances ports
      lappend notes "$instances instances, $ports ports"
      foreach corner {slow fast} {
        read_spef -corner $corner $dir/$level.$corner.spef
      }
      # Drivers without parasitics count only where their net has loads;
      # unused inputs carry no wire and so no parasitics
      with_output_to_variable text { report_parasitic_annotation -report_unannotated }
      set db_block [ord::get_db_block]
      set loaded {}
      foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
          continue
        }
        set term [$db_block findBTerm $name]
        if {$term eq "NULL" || $term eq ""} {
          set term [$db_block findITerm $name]
        }
        if {$term eq "NULL" || $term eq "" || [$term getNet] eq "NULL"} {
          continue
        }
        set net [$term getNet]
        set loads 0
        foreach iterm [$net getITerms] {
          incr loads [$iterm isInputSignal]
        }
        foreach bterm [$net getBTerms] {
          incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
        }
        if {$loads > 0} {
          lappend loaded $name
        }
      }
      if {[llength $loaded]} {
        fail "[llength $loaded] drivers with loads have no parasitics ([lrange $loaded 0 4])"
      }
      lappend notes "SPEF on every loaded net"

      # The SDC budgets ports against the built tree's mean clock arrival
      set ::clock_tree_built 1
      utl::teeStringBegin
      set read_failed [catch {read_sdc $dir/$level.$part.sdc} message]
      set sdc_text [utl::teeStringEnd]
      if {$read_failed} {
        fail "reading $level.$part.sdc: $message"
        finish
      }
      set warnings [regexp -all -line {^\[WARNING} $sdc_text]
      if {$warnings} {
        fail "$warnings warnings while reading $level.$part.sdc"
      }
      set_propagated_clock [all_clocks]
      lappend notes [format "%s SDC read, setup WNS %.3f ns, hold WNS %.3f ns" $part \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    }
    default {
      fail "no session named $part"
    }
  }
} message]} {
  fail "session stopped: $message"
}
finish
