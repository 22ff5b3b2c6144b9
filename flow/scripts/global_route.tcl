source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb
set_propagated_clock [all_clocks]

# PORT CELLS
# Each cell on an input port's net stands within the variant's reach of
# the pin, so that the pin's own wire stays short and the port's edge is
# the one that the timing models assume. The hold repair of the tree stage
# can leave the first buffer 15 um from its pin where the rows beside the
# pin are full. A cell farther out is moved to the pin and legalized.
if {$::env(PORT_CELL_REACH) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(PORT_CELL_REACH) * $dbu)}]
  set core [$block getCoreArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y) <= $reach} {
        continue
      }
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$box getDX])}]
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$box getDY])}]
      puts [format "port cell %s of %s moved from (%.2f, %.2f) um" [$inst getName] [$bterm getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      $inst setLocation $x $y
      incr moved
    }
  }
  if {$moved} {
    detailed_placement
    if {[catch {check_placement -verbose} message]} {
      fail "placement is not legal: $message"
    }
  }
  puts "port cells moved: $moved"
}

# LAYERS
# Signals stay on M2 to M7, M8 and M9 carry the supplies. The clock stays
# on M5 and M6, the layers its wires were estimated on.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file [report_path 5_1_congestion.rpt] -verbose

# REPAIR
# Design rules and timing on the routed wires, both corners, func and
# then with the BIST select free. Cells that move are routed again.
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_path 5_1_congestion_design.rpt]

estimate_parasitics -global_routing
repair_setup
repair_hold 10
unset_case_analysis [bist_select]
repair_setup
repair_hold 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_path 5_1_congestion_timing.rpt]

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to
# find nothing.
repair_antennas -iterations 5
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
check_antennas -report_file [report_path 5_1_antennas.txt]
check_supplies

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

write_db [results_path 5_1_global_route.odb]
