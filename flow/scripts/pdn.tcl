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
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECK
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}
set block [ord::get_db_block]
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

write_db [results_path 2_4_pdn.odb]
