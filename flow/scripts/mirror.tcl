# Flips placed cells about their vertical axis where that shortens their
# nets, in order of instance name and in two passes, and leaves ties
# unflipped. It stands in for optimize_mirroring, whose result changed from
# run to run of the same stage on the same database. Pins count at the
# average centre of their shapes, as the placer counts them, and x is
# doubled to stay in integers.
proc mirror_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # PIN POSITIONS
  array set pin_x {}
  array set net_x {}
  set total 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set pin_x($iterm) [expr {2 * $x}]
      lappend xs [expr {2 * $x}]
      lappend ys [expr {2 * $y}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {[$box xMin] + [$box xMax]}]
      lappend ys [expr {[$box yMin] + [$box yMax]}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set net_x($net) $xs
    incr total [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }

  # CANDIDATES
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE" || ![$master getSymmetryY]} {
      continue
    }
    lappend candidates [list [$inst getName] $inst]
  }
  set candidates [lsort -index 0 $candidates]

  # FLIPS
  # The second pass takes the flips that the first one opened up.
  set flipped_orient {R0 MY MY R0 MX R180 R180 MX}
  set flips 0
  set gain 0
  foreach pass {1 2} {
    foreach candidate $candidates {
      set inst [lindex $candidate 1]
      set box [$inst getBBox]
      set axis [expr {2 * ([$box xMin] + [$box xMax])}]
      set moves [dict create]
      foreach iterm [$inst getITerms] {
        if {[info exists pin_x($iterm)] && [info exists net_x([set net [$iterm getNet]])]} {
          dict lappend moves $net $iterm
        }
      }
      set delta 0
      set updates {}
      dict for {net iterms} $moves {
        set xs $net_x($net)
        set new_xs {}
        foreach iterm $iterms {
          set old $pin_x($iterm)
          set index [lsearch -exact -integer -sorted $xs $old]
          set xs [lreplace $xs $index $index]
          lappend new_xs [expr {$axis - $old}]
        }
        set new_xs [lsort -integer [concat $xs $new_xs]]
        incr delta [expr {[lindex $new_xs end] - [lindex $new_xs 0] - [lindex $net_x($net) end] + [lindex $net_x($net) 0]}]
        lappend updates $net $new_xs
      }
      if {$delta >= 0} {
        continue
      }

      # setOrient moves the cell's box, so its corner is put back.
      lassign [$inst getLocation] x y
      $inst setOrient [dict get $flipped_orient [$inst getOrient]]
      $inst setLocation $x $y
      foreach {net new_xs} $updates {
        set net_x($net) $new_xs
      }
      dict for {net iterms} $moves {
        foreach iterm $iterms {
          set pin_x($iterm) [expr {$axis - $pin_x($iterm)}]
        }
      }
      incr flips
      incr gain $delta
    }
  }
  set before [expr {$total / 2.0 / $dbu}]
  set after [expr {($total + $gain) / 2.0 / $dbu}]
  puts [format "mirroring: %d flips, HPWL %.1f um to %.1f um (%.2f%%)" $flips $before $after \
    [expr {100.0 * ($after - $before) / $before}]]
}
