source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source flow/scripts/mirror.tcl
load_stage 3_1b_spares.odb

# DESIGN RULES
# Slew, capacitance and fanout first, then timing on legal places. The
# test inputs are constant under case analysis, which would leave their
# nets (scan_en reaches every flop) out of the repair.
lift_case_analysis
estimate_parasitics -placement
repair_design -verbose
read_constraints func

# LEGALIZATION
detailed_placement
mirror_cells
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
estimate_parasitics -placement

# CHECKS
check_macros
check_supplies

report_worst_slack -max
report_worst_slack -min
report_tns

write_db [results_path 3_2_detail_place.odb]
