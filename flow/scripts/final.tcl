source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set ::clock_tree_built 1
load_stage $::env(INPUT)
set_propagated_clock [all_clocks]

# FILL
# Every row is filled, so that wells and implants run on through gaps.
filler_placement $::env(FILL_CELLS)
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
check_supplies

# FINAL VIEWS
# The netlist leaves out the cells that have no logic.
write_db [results_path 6_final.odb]
write_def [results_path 6_final.def]
set physical {}
foreach pattern [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] {
  lappend physical {*}[get_lib_cells -quiet */$pattern]
}
write_verilog -remove_cells $physical [results_path 6_final.v]

# TIMING ON EXTRACTED WIRES
# The platform leaves M8 and M9 without resistance, so they take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [results_path 6_final.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [results_path 6_final.spef]
}

set report [open [report_path 6_final_timing.txt] w]
foreach mode {func func_mbist} {
  if {$mode eq "func_mbist"} {
    unset_case_analysis [bist_select]
  }
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-10s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
close $report
puts [read [set channel [open [report_path 6_final_timing.txt]]]]
close $channel
report_clock_skew
