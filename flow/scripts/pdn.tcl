source flow/scripts/load.tcl
load_stage 2_3_macros.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed straps on M5, which are needed anyway to reach
# the macros' M4 supply pins. M8 and M9 carry the supply across the block,
# and M9 holds its pins. The M5 pitch stays under the narrowest macro
# (8.36 um), so that both nets cross every macro. Most of the drop is
# along the M5 straps between M8 crossings: at 0.12 um and an M8 pitch of
# 10.8 um the estimate was 2.2%, at 0.216 um and 5.4 um it is 1.2%.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 6.48 -offset 1.08
# The stacked vias from M5 to M8 leave an M6 pad as tall as the M8 strap
# is wide, and M6 may be at most 0.64 um wide across its direction
# (M6.W.2), so the M8 straps stay narrower than that.
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 0.4 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.32

# EXTRA STRAPS OVER THE 64-WORD MACROS
# A 64-word macro draws 3.4 mW through 8 supply pins a net (a 256-word one
# 4.3 mW through 56), and route-11 had its worst drop there. One more M5
# pair and one more M8 pair cross each of them halfway between the regular
# straps, so that its pins reach two M8 straps of each net inside its
# outline. They are regular straps with the regular vias, so no new via
# shape is drawn. Their offsets are the regular ones plus half a pitch,
# and 0.144 and 0.472 um lead from the first strap of a pair to its middle.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($micron)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($micron)}]
set columns {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron - $core_x}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron - $core_y}]
  lappend columns [expr {round(($centre_x - 4.32 - 0.144) / 6.48)}]
  lappend rows [expr {round(($centre_y - 4.86 - 0.472) / 5.4)}]
}
foreach column [lsort -unique -integer $columns] {
  add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 6.48 \
    -offset [expr {4.32 + 6.48 * $column}] -number_of_straps 1
}
foreach row [lsort -unique -integer $rows] {
  add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 0.4 -pitch 5.4 \
    -offset [expr {4.86 + 5.4 * $row}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked vias need wider cut pitches than pdngen's defaults to meet
# the V6 and V8 spacing rules. From M5 to M8 the 88 nm pitch across the
# strap leaves two columns of cuts and M7 pads 120 nm wide. Three columns
# at 80 nm gave pads 192 nm wide, an even multiple of the 32 nm minimum,
# which M7.W.3 forbids on pads shorter than 641 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.088 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The core's M5 straps pass over each macro and drop onto its M4 pins.
define_pdn_grid -name macros -macro -voltage_domains Core \
  -cells {fakeram7_256x34 fakeram7_256x32 fakeram7_64x28} \
  -halo [list $::env(KEEPOUT_PIN_SIDE) $::env(KEEPOUT_Y) $::env(KEEPOUT_PINLESS_SIDE) $::env(KEEPOUT_Y)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECK
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      fail "macro [$inst getName] has no $net"
    }
  }
}

# Two M8 straps of each net across every 64-word macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"
            && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]
            && [$wire xMin] <= [$box xMin] && [$wire xMax] >= [$box xMax]} {
          incr straps
        }
      }
    }
    if {$straps < 2} {
      fail "macro [$inst getName] is crossed by $straps M8 straps of $net, not 2"
    }
  }
}

write_db [results_path 2_4_pdn.odb]
