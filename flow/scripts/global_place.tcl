source flow/scripts/load.tcl
source flow/scripts/checks.tcl
load_stage 2_6_scan.odb

set block [ord::get_db_block]

# PORT BUFFERS
# Every port gets a buffer beside its pin. buffer_ports leaves out the
# clocks, which the tree buffers, and the inputs held by case analysis
# (test_mode, scan_en), which get theirs here.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# RING NODE FENCE
# The plan puts the ring node at the north edge centre. Global placement
# diverges with a fence (it counts every fixed cell of the core inside the
# fence, whose utilization then comes out negative), so the node is placed
# flat, then moved into a fence of 10 um below the north edge at 55%
# density, each cell keeping its relative place, and detailed placement
# legalizes it inside the fence.
set dbu [$block getDbUnitsPerMicron]
set ring_cells {}
set ring_area 0.0
foreach inst [$block getInsts] {
  if {[string match "u_ring/*" [$inst getName]]} {
    lappend ring_cells $inst
    set master [$inst getMaster]
    set ring_area [expr {$ring_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {![llength $ring_cells]} {
  fail "no cell of the ring node u_ring"
}
set core [$block getCoreArea]
set fence_height 10.0
set fence_width [expr {$ring_area / 0.55 / $fence_height}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set fence_x1 [expr {round($centre - $fence_width / 2 * $dbu)}]
set fence_x2 [expr {round($centre + $fence_width / 2 * $dbu)}]
set fence_y2 [$core yMax]
set fence_y1 [expr {round($fence_y2 - $fence_height * $dbu)}]
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$bbox xMax] > $fence_x1 && [$bbox xMin] < $fence_x2 && [$bbox yMax] > $fence_y1} {
    fail "the ring node fence overlaps [$inst getName]"
  }
}
set region [odb::dbRegion_create $block ring_node]
odb::dbBox_create $region $fence_x1 $fence_y1 $fence_x2 $fence_y2
set group [odb::dbGroup_create $region ring_node]
set xs {}
set ys {}
foreach inst $ring_cells {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set x_low [tcl::mathfunc::min {*}$xs]
set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
set y_low [tcl::mathfunc::min {*}$ys]
set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
set x_room [expr {$fence_x2 - $fence_x1 - round(2.0 * $dbu)}]
set y_room [expr {$fence_y2 - $fence_y1 - round(0.3 * $dbu)}]
foreach inst $ring_cells x $xs y $ys {
  $group addInst $inst
  $inst setLocation [expr {$fence_x1 + round(double($x - $x_low) / $x_span * $x_room)}] \
    [expr {$fence_y1 + round(double($y - $y_low) / $y_span * $y_room)}]
}
puts [format "ring node: %d cells, %.1f um2, fence %.3f %.3f %.3f %.3f um" [llength $ring_cells] $ring_area \
  [expr {double($fence_x1) / $dbu}] [expr {double($fence_y1) / $dbu}] \
  [expr {double($fence_x2) / $dbu}] [expr {double($fence_y2) / $dbu}]]

estimate_parasitics -placement

# CHECKS
check_macros
check_supplies 1
check_constraints func

report_worst_slack -max
report_worst_slack -min
report_tns

write_db [results_path 3_1_global_place.odb]
