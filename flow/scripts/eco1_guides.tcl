source flow/scripts/load.tcl
read_db [results_path 6_2_scratch.odb]

# LAYERS
# As the release routed its signals: M2 to M7, with the same capacity
# held back on each layer.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# Only the changed nets are regular nets here, so only they get guides.
# Every other net is special wiring, which the router leaves alone.
global_route -guide_file [results_path eco1_guides.txt] -congestion_report_file [report_path eco1_congestion.rpt] -verbose
