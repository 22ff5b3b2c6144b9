source flow/scripts/load.tcl
load_stage 1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Flops are counted at the area of their scan twins, which replace them
# ahead of placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is twice as wide as it is tall, and the core inside it holds
# cells and macros at the variant's utilization, or has the variant's
# number of rows. A margin of 8 rows on every side keeps the core on the
# row and site grid.
set utilization $::env(OUTLINE_UTILIZATION)
set site ""
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin [expr {8 * $row_height}]

# (2h - 2m)(h - 2m) = core area, for die height h and margin m
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set root [expr {sqrt(36.0 * $margin * $margin - 8.0 * (4.0 * $margin * $margin - $core_target))}]
set die_height [expr {(6.0 * $margin + $root) / 4.0}]

set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
if {$::env(OUTLINE_CORE_ROWS) ne ""} {
  set rows $::env(OUTLINE_CORE_ROWS)
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]

initialize_floorplan \
  -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# TRACKS
source $::env(MAKE_TRACKS)

# TIE CELLS
# Synthesis leaves one tie cell for many loads. Each load gets its own.
foreach tie [list $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# REPORT
set core_box [$block getCoreArea]
set core_um2 [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set report [open [report_path 2_1_floorplan.txt] w]
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "core           %.3f x %.3f um, %d rows" $core_width $core_height $rows]
puts $report [format "cell area      %.1f um2 (flops as scan flops)" $cell_area]
puts $report [format "macro area     %.1f um2" $macro_area]
puts $report [format "utilization    %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]
close $report
puts [read [set channel [open [report_path 2_1_floorplan.txt]]]]
close $channel

write_db [results_path 2_1_floorplan.odb]
