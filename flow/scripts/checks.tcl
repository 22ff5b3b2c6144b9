# Checks that stop the flow. Each ends it with a FAIL line.

# Every macro lies inside the core on the manufacturing grid, in R0 or MX,
# overlaps no other macro and has no row within its keep-out, which is
# wider on the pin side (west).
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set pin_side [expr {round($::env(KEEPOUT_PIN_SIDE) * $dbu)}]
  set pinless_side [expr {round($::env(KEEPOUT_PINLESS_SIDE) * $dbu)}]
  set halo_y [expr {round($::env(KEEPOUT_Y) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 16} {
    fail "16 macros expected, [llength $macros] found"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      fail "macro $name is turned to [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + $pinless_side && [$box xMin] - $pin_side < [$row_box xMax]
          && [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
        fail "row [$row getName] enters the keep-out of macro $name"
      }
    }
  }
}

# Every instance has both supplies, and each supply net reaches its pins.
proc check_supplies {{floorplanning 0}} {
  global_connect
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach net {VDD VSS} {
      set iterm [$inst findITerm $net]
      if {$iterm eq "NULL"} {
        continue
      }
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        puts "no $net: [$inst getName]"
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    set arguments [list -net $net]
    if {$floorplanning} {
      lappend arguments -floorplanning
    }
    if {[catch {check_power_grid {*}$arguments} message]} {
      fail "$net grid: $message"
    }
  }
}

# Every endpoint is constrained, every input has a delay or a bound, and
# no clock is missing or doubled.
proc check_constraints {mode} {
  set log [report_path check_setup_$mode.txt]
  check_setup -verbose > $log
  set channel [open $log]
  set text [spare_items_removed [string trim [read $channel]]]
  close $channel
  if {$text ne ""} {
    puts $text
    fail "constraints for $mode leave paths unchecked (see $log)"
  }
}

# A spare flop has its clock pin tied until a change uses it, so
# check_setup lists it as unclocked. Pins of spare_ instances are taken
# out of each warning, and a warning that lists nothing else goes too.
proc spare_items_removed {text} {
  set kept {}
  set header ""
  set items {}
  foreach line [concat [split $text \n] [list ""]] {
    if {[string match {[ \t]*} $line]} {
      if {![string match spare_* [string trim $line]]} {
        lappend items $line
      }
      incr listed
      continue
    }
    if {$header ne "" && ($items ne "" || $listed == 0)} {
      lappend kept $header {*}$items
    }
    set header $line
    set items {}
    set listed 0
  }
  return [string trim [join $kept \n]]
}
