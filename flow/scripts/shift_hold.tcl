source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source flow/scripts/mirror.tcl

# SHIFT CONSTRAINTS
# In shift every register runs on core_clk, the ring registers through the
# clock mux, so the chains and the capture paths between the domains have
# hold checks. test_mode is freed from its case analysis, because
# OpenSTA stops the clock at a clock gate whose test enable is held at 1
# and would leave the gated registers out of hold repair. The sign-off
# timer times them with test_mode held.
set ::clock_tree_built 1
load_stage 4_2_tree.odb shift
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin 15 -verbose

detailed_placement
mirror_cells
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db [results_path 4_cts.odb]
