proc results_path {name} {
  return $::env(RESULTS_DIR)/$name
}

proc report_path {name} {
  file mkdir $::env(REPORTS_DIR)
  return $::env(REPORTS_DIR)/$name
}

# Liberty at both corners, the database and the mode's constraints.
# The SRAM views are typical only, so the same file serves both corners.
#
# func_mbist is the func constraints with the BIST select freed, which
# holds every path of func and of the mbist mode's constraints, and is
# what the repair stages time.
proc load_stage {database {mode func}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

  define_corners slow fast
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
  }

  read_db [results_path $database]
  if {$mode eq "func_mbist"} {
    read_constraints func
    unset_case_analysis [bist_select]
  } else {
    read_constraints $mode
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform's clock wire estimate is 51 ohm/um, M5 has 19.
  set_wire_rc -clock -layer M5

  # Scan flops stay usable for sizing once they are in the netlist.
  set dont_use {}
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ne "SDF*"} {
      lappend dont_use $pattern
    }
  }
  set_dont_use $dont_use
}

# Reads the mode's SDC and stops on any name in it that matches nothing.
# A variant with a clock of its own names its folder of constraints.
proc read_constraints {mode} {
  set folder constraints
  if {[info exists ::env(CONSTRAINTS_FOLDER)] && $::env(CONSTRAINTS_FOLDER) ne ""} {
    set folder $::env(CONSTRAINTS_FOLDER)
  }
  set sdc $folder/romblon_$mode.sdc
  set log [report_path sdc_$mode.log]
  sta::redirect_file_begin $log
  set failed [catch {read_sdc $sdc} message]
  sta::redirect_file_end
  set text [read [set channel [open $log]]]
  close $channel
  puts -nonewline $text
  if {$failed} {
    error "$sdc: $message"
  }
  set misses [regexp -all -line {^.*(not found|matches nothing|no such).*$} $text]
  if {$misses} {
    error "$sdc: $misses names match nothing (see $log)"
  }
}

# The BIST select register, as the at-speed constraints name it.
proc bist_select {} {
  return [get_pins u_mbist/bist_active*/QN]
}

# Electrical repair must see every net switch, the test inputs too.
proc lift_case_analysis {} {
  foreach pin [list [get_ports test_mode] [get_ports scan_en] [bist_select]] {
    catch {unset_case_analysis $pin}
  }
}

# SDFH is the scan twin of DFFHQN at every size and threshold voltage.
proc scan_twin {master_name} {
  if {[regsub {^DFFHQN(x[0-9])_} $master_name {SDFH\1_} twin]} {
    return $twin
  }
  return ""
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# SETUP REPAIR
# A variant that sets SETUP_REPAIR_SLVT lets setup repair take SLVT cells
# for the cells of failing paths. Every other step keeps them out, hold
# buffers too, and the stage stops once they pass a quarter of the cells.
proc repair_setup {} {
  set slvt [expr {[info exists ::env(SETUP_REPAIR_SLVT)] && $::env(SETUP_REPAIR_SLVT) eq "1"}]
  if {!$slvt} {
    repair_timing -setup -repair_tns 100 -verbose
    return
  }

  # The SLVT cells that no other pattern of the list keeps out
  set allowed {}
  foreach cell [get_lib_cells *_ASAP7_75t_SL] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {$pattern ni {*_ASAP7_75t_SL SDF*} && [string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend allowed $cell
    }
  }
  unset_dont_use $allowed
  repair_timing -setup -repair_tns 100 -verbose
  set_dont_use $allowed

  # Setup repair may swap a hold buffer on a failing path to SLVT, which
  # takes back the delay that hold needs. Those return to LVT.
  set returned 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match hold* [$inst getName]] && [string match *_ASAP7_75t_SL $master]} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
      incr returned
    }
  }
  puts "hold buffers returned from SLVT to LVT: $returned"
  check_slvt_share
}

proc check_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  puts [format "SLVT share: %d of %d cells, %.2f%%" $slvt $cells $share]
  if {$share > 25.0} {
    fail [format "SLVT share %.2f%% is over 25%%" $share]
  }
}

# WEST PORT PATHS
# The registers behind the west pixel inputs and the nets from the pins
# to them, through buffers and one AND gate of a synchronous reset, each
# list in the order of the names. The stages that change the west paths
# work through them in this order, which is the order of their new
# cells' names. An object's handle spells its address, which differs
# from run to run, so a list sorted by handle made two builds of one
# commit differ.
proc by_name {objects} {
  set named {}
  foreach object $objects {
    dict set named [$object getName] $object
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc west_port_paths {} {
  set registers {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^pix_in_(data|valid|sof|eol)} [$bterm getName]]} {
      continue
    }
    set pending [list [list [$bterm getNet] 0]]
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry net gates
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend pending [list [[$inst findITerm Y] getNet] $gates]
        } elseif {[string match AND* $master] && $gates == 0} {
          lappend pending [list [[$inst findITerm Y] getNet] 1]
        } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
          lappend registers $inst
        }
      }
    }
  }
  return [list [by_name $registers] [by_name $nets]]
}

# HOLD REPAIR
# A variant that sets WEST_PORT_HOLD_MARGIN repairs the west port paths
# to that margin and every other path to the stage's. Their setup and
# hold slack together are a few tens of ps, and a hold buffer costs about
# twice its FF delay at SS.
proc repair_hold {margin} {
  if {![info exists ::env(WEST_PORT_HOLD_MARGIN)] || $::env(WEST_PORT_HOLD_MARGIN) eq ""} {
    repair_timing -hold -hold_margin $margin -verbose
    return
  }
  set nets [get_nets [lmap net [lindex [west_port_paths] 1] {string map {\\ ""} [$net getName]}]]
  set_dont_touch $nets
  repair_timing -hold -hold_margin $margin -verbose
  unset_dont_touch $nets
  repair_timing -hold -hold_margin $::env(WEST_PORT_HOLD_MARGIN) -verbose
}
