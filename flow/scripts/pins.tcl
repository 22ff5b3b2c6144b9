source flow/scripts/load.tcl
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Pins of one group, spread evenly in list order from one fraction of the
# edge to another, each on a track of its layer. West and east edges count
# from the south, north and south edges from the west.
proc spread_pins {edge names from to} {
  global die_width die_height
  if {$edge in {west east}} {
    set layer M4
    set length $die_height
    set size {0.240 0.024}
  } else {
    set layer M5
    set length $die_width
    set size {0.024 0.240}
  }
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {($from + $i * $step) * $length}]
    # M4 and M5 tracks both start at 12 nm with a pitch of 48 nm
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    # The location is the centre of a pin that ends on the die edge.
    set inset 0.12
    switch $edge {
      west  { set location [list $inset $along] }
      east  { set location [list [expr {$die_width - $inset}] $along] }
      south { set location [list $along $inset] }
      north { set location [list $along [expr {$die_height - $inset}]] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

proc bits {name first last} {
  set names {}
  set step [expr {$first <= $last ? 1 : -1}]
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# WEST EDGE
# Pixel 0 in the north part and pixel 1 in the south part, mirrored about
# the middle as the lanes are, with the flags and the handshake between.
spread_pins west [bits pix_in_data 0 35] 0.95 0.55
spread_pins west {pix_in_valid pix_in_sof pix_in_eol pix_in_ready} 0.53 0.47
spread_pins west [bits pix_in_data 36 71] 0.05 0.45

# EAST EDGE
spread_pins east [bits pix_out_data 0 35] 0.95 0.55
spread_pins east {pix_out_valid pix_out_sof pix_out_eol pix_out_ready} 0.53 0.47
spread_pins east [bits pix_out_data 36 71] 0.05 0.45

# NORTH EDGE
# The ring node sits at the centre of the edge.
spread_pins north [concat ring_clk ring_rst_n ring_in_frame [bits ring_in_data 7 0] \
  [bits ring_out_data 0 7] ring_out_frame] 0.42 0.58

# SOUTH EDGE
# The clock enters at the centre. Each chain has its input and output side
# by side.
set chains {}
foreach chain {0 1 2 3} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins south $chains 0.32 0.45
spread_pins south {test_mode core_rst_n core_clk scan_en} 0.47 0.53
set chains {}
foreach chain {4 5 6 7} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins south $chains 0.55 0.68

# CHECK
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    fail "port [$bterm getName] has no pin"
  }
}

write_db [results_path 2_2_pins.odb]
