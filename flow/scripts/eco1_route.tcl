source flow/scripts/load.tcl
read_db [results_path 6_1_patch.odb]
set block [ord::get_db_block]

# GUIDES
# The detailed router routes only the nets that have guides and takes
# every other net's wire as it is, holding the new wires to every rule
# against it. Against special wiring it skips corner spacing, so the
# other nets stay regular nets here.
foreach net [$block getNets] {
  $net clearGuides
}
read_guides [results_path eco1_guides.txt]

set list [open [results_path eco1_nets.txt]]
set changed [lsearch -all -inline -not [split [read $list] \n] ""]
close $list
foreach net [$block getNets] {
  set guided [expr {[llength [$net getGuides]] > 0}]
  if {$guided != ([$net getName] in $changed) && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    fail "[$net getName] [expr {$guided ? "has guides but is not" : "has no guides but is"}] a changed net"
  }
}

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M5-M6
detailed_route -output_drc [report_path eco1_route_drc.rpt] -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "routing violations: $violations"
if {$violations > 0} {
  fail "$violations routing violations remain (see [report_path eco1_route_drc.rpt])"
}

write_db [results_path 6_4_route.odb]
