source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route.odb
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  fail "5_1_global_route.odb holds no global routes"
}

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M5-M6
detailed_route \
  -output_drc [report_path 5_2_route_drc.rpt] \
  -save_guide_updates \
  -verbose 1

# CHECKS
# A database with violations is kept under another name for a look.
set violations [drt::detailed_route_num_drvs]
puts "routing violations: $violations"
if {$violations > 0} {
  write_db [results_path 5_route_violations.odb]
  fail "$violations routing violations remain (see [report_path 5_2_route_drc.rpt])"
}
check_antennas -report_file [report_path 5_2_antennas.txt]

write_db [results_path 5_route.odb]
