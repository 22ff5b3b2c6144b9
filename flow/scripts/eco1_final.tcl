source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set ::clock_tree_built 1
load_stage 6_5_splice.odb
set_propagated_clock [all_clocks]

# FILL
# No cell moved, so the release's fill still covers every gap and the
# filler step must add nothing.
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
if {[llength [$block getInsts]] != $cells} {
  fail "filler placement added [expr {[llength [$block getInsts]] - $cells}] cells"
}
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
check_supplies
check_antennas -report_file [report_path eco1_antennas.txt]

# FINAL VIEWS
# The netlist leaves out the cells that have no logic.
write_db [results_path 6_final.odb]
write_def [results_path 6_final.def]
set physical {}
foreach pattern [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] {
  lappend physical {*}[get_lib_cells -quiet */$pattern]
}
write_verilog -remove_cells $physical [results_path 6_final.v]

# EXTRACTION
# The platform leaves M8 and M9 without resistance, so they take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [results_path 6_final.spef]
