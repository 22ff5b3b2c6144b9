source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source flow/scripts/mirror.tcl
set mode $::env(MODE)
load_stage $::env(INPUT) $mode

# SETUP REPAIR
# Both corners are loaded, so each endpoint is repaired at its worse one.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_setup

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
check_constraints $mode

report_worst_slack -max
report_worst_slack -min
report_tns

write_db [results_path $::env(OUTPUT)]
