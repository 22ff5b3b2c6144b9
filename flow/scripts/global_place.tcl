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
global_placement -timing_driven -routability_driven -density $::env(GLOBAL_PLACE_DENSITY)
estimate_parasitics -placement

# CHECKS
check_macros
check_supplies 1
check_constraints func

report_worst_slack -max
report_worst_slack -min
report_tns

write_db [results_path 3_1_global_place.odb]
