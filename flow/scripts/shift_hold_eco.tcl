source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set ::clock_tree_built 1
load_stage 5_route.odb shift
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# EXTRACTED WIRES
# As in the speed grade's hold ECO. The platform leaves M8 and M9 without
# resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [results_path 5_3_shift_before.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [results_path 5_3_shift_before.spef]
}
read_constraints shift
set_propagated_clock [all_clocks]

# SHIFT HOLD
# In shift the ring registers take core_clk through the clock mux, about
# 30 ps after the port registers that the ring ports' budgets count from,
# and routing left a few ring inputs 3 ps short of hold at FF. Each
# register input under 5 ps of hold in shift whose data comes from an
# input port through buffers alone gets a BUFx2 of its own at the
# register. Such a path has nanoseconds of setup in every mode. Slacks
# are in ps. Buffers and nets take prefixes of their own.
proc from_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental

# A slack query frees the path ends of the search, so their pins are
# taken first. Reading a slack inside that loop crashed the timer once.
set ends {}
foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 5.0] {
  lappend ends [$path pin]
}
set short {}
foreach pin $ends {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$name ni $short && $iterm ne "NULL" && $iterm ne "" && [from_port $iterm]} {
    lappend short $name
    puts [format "short in shift: %s, hold %.1f ps" $name [get_property $pin slack_min]]
  }
}
foreach name $short {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] -buffer_name shift_eco_buffer -net_name shift_eco_net
}
puts "register inputs given a buffer of their own: [llength $short]"

# PLACEMENT
# Only the new buffers move.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
check_supplies
puts "shift hold buffers added: [llength $added]"

# ROUTING
# The nets of the new buffers get global routes of their own. Detailed
# routing then starts again from the guides of every net, because on
# the routed database the router broke the connectivity of untouched
# nets and stopped.
global_route -end_incremental -congestion_report_file [report_path 5_3_shift_congestion.rpt]
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "wires taken out: $destroyed"

set_routing_layers -signal M2-M7 -clock M5-M6
detailed_route \
  -output_drc [report_path 5_3_shift_route_drc.rpt] \
  -save_guide_updates \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "routing violations: $violations"
if {$violations > 0} {
  write_db [results_path 5_3_shift_violations.odb]
  fail "$violations routing violations remain (see [report_path 5_3_shift_route_drc.rpt])"
}
check_antennas -report_file [report_path 5_3_shift_antennas.txt]

write_db [results_path 5_3_shift.odb]
