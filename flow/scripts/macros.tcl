source flow/scripts/load.tcl
source flow/scripts/checks.tcl
load_stage 2_2_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS BY MASTER
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Instances are told apart by lane and table from their path, for example
# u_lane1/u_encode_g/u_ram/u_macro or u_lane0/u_gain/u_exp2_ram/u_macro.
array set macro {}
foreach {master_name count} {fakeram7_256x34 6 fakeram7_256x32 6 fakeram7_64x28 4} {
  set insts [macros_of $master_name]
  if {[llength $insts] != $count} {
    fail "$count instances of $master_name expected, [llength $insts] found"
  }
  foreach inst $insts {
    set name [$inst getName]
    if {![regexp {u_lane([01])/u_(decode_[rgb]|encode_[rgb]|gain/u_log2|gain/u_exp2)} $name -> lane table]} {
      fail "macro $name belongs to no known table"
    }
    set macro($lane,[string map {gain/u_ ""} $table]) $inst
  }
}

proc width_of {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

proc height_of {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

# The macro pins lie on M4 tracks (12 nm + n x 48 nm) when the origin is a
# multiple of 48 nm in R0, or 24 nm off one in MX. x stays on the site grid.
proc on_track {y orientation direction} {
  set offset [expr {$orientation eq "MX" ? 0.024 : 0.0}]
  set tracks [expr {($y - $offset) / 0.048}]
  if {$direction eq "up"} {
    set tracks [expr {ceil($tracks - 1e-6)}]
  } else {
    set tracks [expr {floor($tracks + 1e-6)}]
  }
  return [format %.3f [expr {$offset + $tracks * 0.048}]]
}

# Each macro carries a keep-out on every side, which the row cut in the
# tap stage and the macro grid take up. Every macro has its pins on its
# west edge, in R0 and in MX, and the keep-out there may be wider. The
# halo holds the narrower one only, because its box orders its sides.
set pin_side [expr {round($::env(KEEPOUT_PIN_SIDE) * $dbu)}]
set pinless_side [expr {round($::env(KEEPOUT_PINLESS_SIDE) * $dbu)}]
set halo_y [expr {round($::env(KEEPOUT_Y) * $dbu)}]

proc place {inst x y orientation} {
  global core_left dbu pinless_side halo_y
  set x [format %.3f [expr {$core_left + round(($x - $core_left) / 0.054) * 0.054}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  $inst setHalo $pinless_side $halo_y $pinless_side $halo_y 0
  return [expr {$x + [width_of $inst]}]
}

# CHANNELS
# Each macro has its pins on its west edge, where its read register,
# BIST muxes, scan observe flops and hold buffers (about five an input
# pin) sit. The band at the west edge holds the input registers in front
# of the first decode table, the band at the east edge the output
# registers behind the last encode table.
set channel $::env(MACRO_CHANNEL)
set west_band $::env(MACRO_WEST_BAND)
set east_band $::env(MACRO_EAST_BAND)
set gain_gap $::env(GAIN_GAP)

# Lane 0 takes the north half, lane 1 the south half mirrored about the
# middle (MX), so that every macro keeps its pins on its west edge. The
# 42 um tables stand flush with the north edge for lane 0 and the south
# edge for lane 1. The gain tables sit in the middle of their lane.
set lane_height [expr {($core_top - $core_bottom) / 2}]
foreach lane {0 1} {
  set tall [height_of $macro($lane,decode_r)]
  set small [height_of $macro($lane,log2)]
  if {$lane == 0} {
    set orientation R0
    set tall_y [on_track [expr {$core_top - $tall}] R0 down]
    set small_y [on_track [expr {$core_bottom + 1.5 * $lane_height - $small / 2}] R0 down]
  } else {
    set orientation MX
    set tall_y [on_track $core_bottom MX up]
    set small_y [on_track [expr {$core_bottom + 0.5 * $lane_height - $small / 2}] MX up]
  }

  # DECODE
  set x [expr {$core_left + $west_band}]
  foreach table {decode_r decode_g decode_b} {
    set x [expr {[place $macro($lane,$table) $x $tall_y $orientation] + $channel}]
  }

  # ENCODE
  set x [expr {$core_right - $east_band - 3 * [width_of $macro($lane,encode_r)] - 2 * $channel}]
  foreach table {encode_r encode_g encode_b} {
    set x [expr {[place $macro($lane,$table) $x $tall_y $orientation] + $channel}]
  }

  # GAIN
  # log2 west of the centre and exp2 east of it, in the order the gain is
  # computed.
  set centre [expr {($core_left + $core_right) / 2}]
  place $macro($lane,log2) [expr {$centre - $gain_gap / 2 - [width_of $macro($lane,log2)]}] $small_y $orientation
  place $macro($lane,exp2) [expr {$centre + $gain_gap / 2}] $small_y $orientation
}

# KEEP-OUTS
# No row is left in a keep-out, and a placement blockage over it keeps the
# global placer out too. cut_rows takes one width for both vertical sides,
# so a row that it leaves in a wider pin-side keep-out is shortened after.
cut_rows -halo_width_x $::env(KEEPOUT_PINLESS_SIDE) -halo_width_y $::env(KEEPOUT_Y)
set site_width [[lindex [$block getRows] 0] getSpacing]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set band_left [expr {[$box xMin] - $pin_side}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $band_left || [$row_box xMin] >= [$box xMin]
        || [$row_box yMax] <= [$box yMin] - $halo_y || [$row_box yMin] >= [$box yMax] + $halo_y} {
      continue
    }
    set sites [expr {([lindex [$row getOrigin] 0] < $band_left) ? ($band_left - [lindex [$row getOrigin] 0]) / $site_width : 0}]
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $sites $site_width
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $pin_side}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $pinless_side}] [expr {[$box yMax] + $halo_y}]
  }
}

# CHECK
check_macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
}

write_db [results_path 2_3_macros.odb]
