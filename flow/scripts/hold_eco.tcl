source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set ::clock_tree_built 1
load_stage 5_route.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# EXTRACTED WIRES
# The estimates of the earlier stages put the clock of the gated branches
# tens of ps away from the extracted one at SS, so the last hold misses
# show only here. The platform leaves M8 and M9 without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [results_path 5_3_hold_before.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [results_path 5_3_hold_before.spef]
}

# The port budgets count from the mean arrival on these wires, as
# sign-off takes it. Taken on the unannotated wires of the loaded
# database, it left five west inputs 8 ps short of hold at SS.
read_constraints func
set_propagated_clock [all_clocks]

# WEST INPUT SLACK
proc west_report {label} {
  set worst_setup 1e9
  set worst_hold 1e9
  set short 0
  foreach inst [lindex [west_port_paths] 0] {
    set pin [get_pins [$inst getName]/D]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    if {$setup < 0.0 || $hold < 0.0} {
      incr short
    }
  }
  puts [format "west inputs %s: worst setup %.1f ps, worst hold %.1f ps, %d below zero" \
    $label $worst_setup $worst_hold $short]
}
west_report "as routed"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# WEST INPUTS
# The tree stage sets the west inputs' hold buffers on estimated wires.
# On the extracted wires of revision 2's netlist they took up to 85 ps of
# the about 80 ps that setup at SS leaves a west input, and 74 inputs
# missed setup by up to 29 ps. On each west input with less setup slack
# than WEST_PORT_SETUP_MARGIN, the hold buffers on the path from the pin
# are taken out one at a time, nearest the register first, until setup
# reaches that margin. A buffer whose removal leaves hold at any corner
# below WEST_PORT_HOLD_MARGIN is put back, same cell and place. The
# port's own input buffer stays. Slacks are in ps. A net changed here has
# no extracted wire until it is routed, and the timer then counts it with
# its pins alone.
proc west_hold_buffers {register port_nets} {
  set buffers {}
  set net [[$register findITerm D] getNet]
  while {$net ne "NULL" && [dict exists $port_nets [$net getName]]} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match hold* [$driver getName]] && [string match BUF* [[$driver getMaster] getName]]} {
      lappend buffers $driver
    }
    set next NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [dict exists $port_nets [[$term getNet] getName]]} {
        set next [$term getNet]
      }
    }
    set net $next
  }
  return $buffers
}
set port_nets {}
foreach net [lindex [west_port_paths] 1] {
  dict set port_nets [$net getName] 1
}
set taken 0
set kept 0
foreach register [lindex [west_port_paths] 0] {
  set pin [get_pins [$register getName]/D]
  foreach buffer [west_hold_buffers $register $port_nets] {
    if {[get_property $pin slack_max] >= $::env(WEST_PORT_SETUP_MARGIN)} {
      break
    }
    set name [$buffer getName]
    set master [[$buffer getMaster] getName]
    lassign [$buffer getLocation] x y
    set loads {}
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [string map {\\ ""} [[$term getInst] getName]/[[$term getMTerm] getName]]
      }
    }
    set count [llength [$block getInsts]]
    remove_buffers $name
    if {[$block findInst $name] ne "NULL" || [llength [$block getInsts]] != $count - 1} {
      fail "hold buffer $name of a west input was not taken out alone"
    }
    if {[get_property $pin slack_min] < $::env(WEST_PORT_HOLD_MARGIN)} {
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name west_hold_buffer -net_name west_hold_net
      incr kept
    } else {
      incr taken
    }
  }
}
puts "west input hold buffers taken out: $taken, put back: $kept"
west_report "after taking hold buffers out"

# HOLD REPAIR
# In func with the BIST select free, which holds the paths of mbist, at
# both corners. Setup keeps its slack, and no cell is SLVT. Routing all
# nets again after the repair moved a scan link's hold at FF by 6 ps, so
# ECO_HOLD_MARGIN leaves room for that. The west port paths have a
# margin of their own, because setup and hold at SS together leave them
# about 30 ps, and this repair leaves their nets alone.
global_route -start_incremental
unset_case_analysis [bist_select]
set west_nets [get_nets [lmap net [lindex [west_port_paths] 1] {string map {\\ ""} [$net getName]}]]
set_dont_touch $west_nets
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
unset_dont_touch $west_nets
repair_timing -hold -hold_margin $::env(WEST_PORT_HOLD_MARGIN) -setup_margin $::env(WEST_PORT_HOLD_MARGIN) -verbose
west_report "after hold repair"

# FINE DELAY
# Taking out or adding a hold buffer moves a west input by 25 to 30 ps at
# SS, about the whole window that setup and hold at SS leave it. A buffer
# or AND gate on the path from the pin can instead take another drive or
# threshold of its function, which moves its delay and its load on the
# stage before by a few ps. Each west input whose setup or hold slack is
# below WEST_PORT_SETUP_MARGIN takes up to three such changes, each the
# one that most raises the smaller of its two slacks, so that the input
# sits nearer the middle of its window. Slacks are in ps. A changed cell
# may be wider, so it is placed again with the new buffers.
# A candidate's inputs may load their nets by at most 10% more than the
# cell's own. A BUFx24 of 2.2 fF at a west input slowed the pin's edge
# beyond the timing models' range, so the models read it up to 8.7 ps
# better than flat at SS.
set port_nets {}
foreach net [lindex [west_port_paths] 1] {
  dict set port_nets [$net getName] 1
}
proc port_path_cells {iterm port_nets} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [dict exists $port_nets [$net getName]]} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend cells $driver
    set next NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [dict exists $port_nets [[$term getNet] getName]]} {
        set next [$term getNet]
      }
    }
    set net $next
  }
  return $cells
}
proc input_load {master_name} {
  set load 0.0
  foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master_name] 0]] {
    if {[get_property $pin direction] eq "input"} {
      set load [expr {max($load, [get_property $pin capacitance])}]
    }
  }
  return $load
}
proc other_masters {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.+x)[0-9p]+f?_ASAP7_75t_(L|R)$} [$master getName] -> family]} {
    return {}
  }
  set bound [expr {1.1 * [input_load [$master getName]]}]
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {$name ne [$master getName] && [regexp "^${family}\[0-9\]+f?_ASAP7_75t_(L|R)\$" $name]
          && [input_load $name] <= $bound} {
        lappend masters $name
      }
    }
  }
  return $masters
}

proc smaller_slack {pin} {
  return [expr {min([get_property $pin slack_min], [get_property $pin slack_max])}]
}
set changed 0
set resized {}
foreach register [lindex [west_port_paths] 0] {
  set pin [get_pins [$register getName]/D]
  set cells [port_path_cells [$register findITerm D] $port_nets]
  for {set round 0} {$round < 3} {incr round} {
    set now [smaller_slack $pin]
    if {$now >= $::env(WEST_PORT_SETUP_MARGIN)} {
      break
    }
    set best {}
    set best_slack $now
    foreach inst $cells {
      set cell_name [$inst getName]
      set original [[$inst getMaster] getName]
      foreach master [other_masters $inst] {
        replace_cell $cell_name $master
        set slack [smaller_slack $pin]
        replace_cell $cell_name $original
        if {$slack > $best_slack + 0.5} {
          set best [list $cell_name $original $master]
          set best_slack $slack
        }
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best cell_name original master
    replace_cell $cell_name $master
    dict set resized $cell_name 1
    puts [format "fine delay: %s %s to %s, hold %.1f ps, setup %.1f ps at %s" $cell_name $original $master \
      [get_property $pin slack_min] [get_property $pin slack_max] [get_full_name $pin]]
    incr changed
  }
}
puts "cells changed for fine delay: $changed"
west_report "after fine delay"

# OWN BUFFERS
# Each endpoint still below zero whose setup slack pays for it gets a
# fast buffer of its own at the register, a BUFx12f of about 16 ps at SS.
# Routing again from the guides moved such a setup slack by up to 11 ps,
# which the bound of 30 ps leaves room for. Buffers and nets take
# prefixes of their own, because readers refuse a buffer and a net of one
# name.
# A slack query frees the path ends of the search, so their pins are
# taken first.
set ends {}
foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
  lappend ends [$path pin]
}
set short {}
foreach pin $ends {
  set name [get_full_name $pin]
  if {$name ni $short && [get_property $pin slack_max] > 30.0} {
    lappend short $name
  }
}
foreach name $short {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name] -buffer_name hold_eco_buffer -net_name hold_eco_net
}
puts "endpoints given a buffer of their own: [llength $short]"

# PLACEMENT
# Only the new buffers and the changed cells move.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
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
puts "hold buffers added: [llength $added]"

# ROUTING
# Incremental global routing leaves out the nets of the west buffers that
# were put back before it started (route-26 left 62 of them without a
# guide and open, with no router violation). Detailed routing starts
# again from the guides of every net anyway, because on the routed
# database the router broke the connectivity of untouched nets and
# stopped, so every wire is taken out and the whole block is routed
# globally again with the settings of the global route stage.
global_route -end_incremental -congestion_report_file [report_path 5_3_congestion.rpt]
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
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file [report_path 5_3_congestion_full.rpt] -verbose
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] nets have no global route: [lrange $unrouted 0 9]"
}

detailed_route \
  -output_drc [report_path 5_3_route_drc.rpt] \
  -save_guide_updates \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "routing violations: $violations"
if {$violations > 0} {
  write_db [results_path 5_3_hold_violations.odb]
  fail "$violations routing violations remain (see [report_path 5_3_route_drc.rpt])"
}
check_antennas -report_file [report_path 5_3_antennas.txt]

write_db [results_path 5_3_hold.odb]
