source flow/scripts/load.tcl
set label $::env(LABEL)
read_db [results_path $::env(INPUT).odb]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# GCELL GRID
# The checker works in tiles of 7 x 7 GCells, and each tile loads the
# wires within 2 um of its edges, so every wire that crosses those lines is
# cut there. The grid is set here, MARKER_GRID_STEP and MARKER_GRID_OFFSET
# in um, so that a second run with the tiles moved tells the cut ends from
# faults of the layout.
set step [expr {round($::env(MARKER_GRID_STEP) * $units)}]
set offset [expr {round($::env(MARKER_GRID_OFFSET) * $units)}]
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set x_origin [expr {[$die xMin] + $offset}]
set y_origin [expr {[$die yMin] + $offset}]
set x_count [expr {([$die xMax] - $x_origin) / $step}]
set y_count [expr {([$die yMax] - $y_origin) / $step}]
$grid resetGrid
$grid addGridPatternX $x_origin $x_count $step
$grid addGridPatternY $y_origin $y_count $step

set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set channel [open [report_path drc_markers_${label}_grid.txt] w]
puts $channel "label $label"
puts $channel "database $::env(INPUT).odb"
puts $channel "units $units"
puts $channel "die $box"
puts $channel "box $box"
puts $channel "gcells_x $x_origin $x_count $step"
puts $channel "gcells_y $y_origin $y_count $step"
close $channel

# DESIGN RULES
# Every layer is checked, the supply layers too, as a routed block is at
# sign-off.
set report [report_path drc_markers_$label.rpt]
set start [clock seconds]
drt::check_drc -box $box -output_file $report -marker_name markers
set count [[$block findMarkerCategory markers] getMarkerCount]
puts "markers over the die ($box): $count in [expr {[clock seconds] - $start}] s"

# The checker lists markers in no fixed order, so a sorted copy is kept
# for comparisons between runs.
set channel [open $report]
set text [read $channel]
close $channel
set markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $text]
if {[llength $markers] != $count} {
  fail "$report holds [llength $markers] markers, the checker counted $count"
}
set channel [open [report_path drc_markers_$label.txt] w]
puts $channel [join [lsort $markers] \n]
close $channel
