source flow/scripts/load.tcl
read_db [results_path 6_2_scratch.odb]

# LAYERS
# As the release routed its signals: M2 to M7, with the same capacity
# held back on each layer.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25

# ROUTE
# Only the changed nets are regular nets here. Every other net is special
# wiring, which both routers keep as it is and route around.
global_route -congestion_report_file [report_path eco1_congestion.rpt] -verbose
detailed_route -output_drc [report_path eco1_route_drc.rpt] -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "routing violations: $violations"
if {$violations > 0} {
  fail "$violations routing violations remain (see [report_path eco1_route_drc.rpt])"
}

write_db [results_path 6_3_scratch_route.odb]
