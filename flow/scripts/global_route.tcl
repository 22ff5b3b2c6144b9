source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb
set_propagated_clock [all_clocks]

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
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
unset_case_analysis [bist_select]
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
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
