source flow/scripts/load.tcl
load_stage 2_4_pdn.odb

set block [ord::get_db_block]

# TAPS AND END CAPS
# The kit's tap doubles as end cap, so even the short rows in the channels
# between macros have a tap at each end. The rows are already cut, and the
# narrower keep-out leaves them as they are.
set tap $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(KEEPOUT_PINLESS_SIDE) -halo_width_y $::env(KEEPOUT_Y)

# CHECK
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    fail "row [$row getName] has no tap"
  }
}

write_db [results_path 2_5_taps.odb]
