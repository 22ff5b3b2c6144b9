source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set ::clock_tree_built 1
load_stage ../base/6_final.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc only_cell {pattern master_pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    fail "$pattern matches [llength $cells] cells, one expected"
  }
  set inst [sta::sta_to_db_inst $cells]
  if {![string match $master_pattern [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not $master_pattern"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    fail "[$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc location {inst} {
  set box [$inst getBBox]
  return [format "(%.2f, %.2f)" [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
}

# DESIGN OBJECTS
# SDFH has only QN, so the request register's QN net is ~token_request.
set ready [only_cell u_stream_in/pix_in_ready* SDFH*]
set request [only_cell {u_tables/order_valid[0]*} SDFH*]
set bit8 [only_cell {u_ring/read_value[8]*} SDFH*]
set bit9 [only_cell {u_ring/read_value[9]*} SDFH*]
set ready_next [pin_net $ready D]
set token_request_n [pin_net $request QN]
set bit8_next [pin_net $bit8 D]
set bit9_next [pin_net $bit9 D]
foreach net [list $ready_next $bit8_next $bit9_next] {
  if {[llength [$net getITerms]] != 2} {
    fail "[$net getName] reaches more than its register"
  }
}

# The top-byte registers that only the ID sets load AO21(load, id_select,
# hold), so their A1 and A2 nets are the load strobe and the ID decode.
set load_strobe ""
set id_select ""
foreach bit {30 28 25} {
  set flop [only_cell "u_ring/read_value\[$bit\]*" SDFH*]
  set gate [driver_of [pin_net $flop D]]
  if {![string match AO21x* [[$gate getMaster] getName]]} {
    fail "read_value\[$bit\] is loaded by a [[$gate getMaster] getName], not an AO21"
  }
  foreach pin {A1 A2} variable {load_strobe id_select} {
    set net [pin_net $gate $pin]
    if {[set $variable] eq ""} {
      set $variable $net
    } elseif {[set $variable] ne $net} {
      fail "read_value\[$bit\] takes $pin from [$net getName], not [[set $variable] getName]"
    }
  }
}

puts "ready register [$ready getName] at [location $ready], next state [$ready_next getName]"
puts "token request register [$request getName] at [location $request], QN [$token_request_n getName]"
puts "ID bits [$bit8 getName] at [location $bit8], [$bit9 getName] at [location $bit9]"
puts "load strobe [$load_strobe getName], ID decode [$id_select getName]"

# SPARE CLUSTERS
# A cluster is named by the first three fields of its cells' names
# (spare_middle_0), and its centre is the mean of its cells' origins.
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z0-9]+_[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend members $cluster $inst
  }
}
set centres [dict create]
dict for {cluster insts} $members {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] left bottom
    set x [expr {$x + $left}]
    set y [expr {$y + $bottom}]
  }
  dict set centres $cluster [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc nearest_cluster {inst} {
  lassign [$inst getLocation] x y
  set best ""
  dict for {cluster centre} $::centres {
    lassign $centre centre_x centre_y
    set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $cluster
      set nearest $distance
    }
  }
  return $best
}

# SPARES USED
# The ready logic sits in the cluster beside the ready register, the ID
# logic in the cluster nearest the read_value registers. The repeater is
# the buffer nearest the request register, 7 um to its east in that same
# cluster. A buffer in the next cluster west would save 20 um of the long
# wire but more than double the wire added to the request register's QN
# net. Without a repeater that net takes the whole 100 um, with a QN slew
# of about 300 ps at SS from placement estimates.
set ready_cluster spare_middle_0
set id_cluster spare_middle_4
foreach {inst expected} [list $ready $ready_cluster $request $id_cluster $bit8 $id_cluster $bit9 $id_cluster] {
  set found [nearest_cluster $inst]
  if {$found ne $expected} {
    fail "nearest spare cluster to [$inst getName] is $found, not $expected"
  }
}

set spares {
  repeater       spare_middle_4_buffer_1    BUFx2_ASAP7_75t_L
  ready_and      spare_middle_0_nand2_2     NAND2x1_ASAP7_75t_L
  ready_invert   spare_middle_0_inverter_0  INVx2_ASAP7_75t_L
  bit8_invert    spare_middle_4_inverter_0  INVx2_ASAP7_75t_L
  bit8_clear     spare_middle_4_aoi21_1     AOI21x1_ASAP7_75t_L
  bit9_set       spare_middle_4_mux_0       AO22x1_ASAP7_75t_L
}

# Every spare must still be as inserted: output open, each input on a
# tie net driven by a TIELO of its own cluster, and dont_touch.
set tie_nets {}
foreach {role name master_name} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no spare $name"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    fail "$name is a [[$inst getMaster] getName], not $master_name"
  }
  if {![$inst isDoNotTouch]} {
    fail "$name is not dont_touch, so it may be in use"
  }
  regexp {^(spare_[a-z0-9]+_[0-9]+)_} $name -> cluster
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      fail "$name/[[$iterm getMTerm] getName] already drives [[$iterm getNet] getName]"
    }
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "$name/[[$iterm getMTerm] getName] is open"
      }
      set tie [driver_of $net]
      if {![string match TIELO* [[$tie getMaster] getName]] || ![string match ${cluster}_tie_* [$tie getName]]} {
        fail "$name/[[$iterm getMTerm] getName] is on [$net getName], not a tie net of $cluster"
      }
      if {$net ni $tie_nets} {
        lappend tie_nets $net
      }
    }
  }
  set spare($role) $inst
  puts "spare $role: $name ($master_name) at [location $inst]"
}

# ESTIMATE
# Placement estimates of every wire, taken the same way before and after
# the edit, for the paths that the change touches.
proc sta_pin {inst pin} {
  return [get_pins "[$inst getName]/$pin"]
}

set estimate [report_path eco1_estimate.txt]
set channel [open $estimate w]
puts $channel "Generated by flow/scripts/eco1_patch.tcl from base/6_final.odb, wires estimated from placement."
close $channel

# A path end is freed by the next search, so its slack is read at once.
proc worst_slack {check corner args} {
  set ends [find_timing_paths -path_delay $check -corner $corner {*}$args]
  if {$ends eq ""} {
    fail "no path for $args"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc report_estimate {stage} {
  global estimate ready request bit8 bit9 token_request_n
  estimate_parasitics -placement
  set channel [open $estimate a]
  foreach {label flop} [list "ready D" $ready "read_value\[8\] D" $bit8 "read_value\[9\] D" $bit9] {
    set pin [sta_pin $flop D]
    puts $channel [format "%-6s %-26s setup slow %7.1f ps  hold fast %6.1f ps" $stage $label \
      [worst_slack max slow -to $pin] [worst_slack min fast -to $pin]]
  }
  set pin [sta_pin $request QN]
  puts $channel [format "%-6s %-26s setup slow %7.1f ps  hold fast %6.1f ps" $stage "through request QN" \
    [worst_slack max slow -through $pin] [worst_slack min fast -through $pin]]
  set net [get_nets [$token_request_n getName]]
  puts $channel [format "%-6s %-26s %.1f fF at SS" $stage "load of request QN" \
    [sta::capacitance_sta_ui [$net capacitance [sta::find_scene slow] max]]]
  close $channel
}

report_estimate before

# EDIT
# Dont_touch holds a spare's pins and its tie nets, so it is lifted for
# the edit and set again afterwards.
foreach {role name master_name} $spares {
  $spare($role) setDoNotTouch 0
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Ready: next = old_next & ~token_request
set token_repeated [new_net eco1_token_request_n]
connect $spare(repeater) A $token_request_n
connect $spare(repeater) Y $token_repeated

set ready_next_n [new_net eco1_ready_next_n]
connect $spare(ready_and) A $ready_next
connect $spare(ready_and) B $token_repeated
connect $spare(ready_and) Y $ready_next_n

set ready_new [new_net eco1_ready_next]
connect $spare(ready_invert) A $ready_next_n
connect $spare(ready_invert) Y $ready_new
connect $ready D $ready_new

# ID bit 8: next = old_next & ~(load & id_select)
set bit8_next_n [new_net eco1_read_bit8_next_n]
connect $spare(bit8_invert) A $bit8_next
connect $spare(bit8_invert) Y $bit8_next_n

set bit8_new [new_net eco1_read_bit8_next]
connect $spare(bit8_clear) A1 $load_strobe
connect $spare(bit8_clear) A2 $id_select
connect $spare(bit8_clear) B $bit8_next_n
connect $spare(bit8_clear) Y $bit8_new
connect $bit8 D $bit8_new

# ID bit 9: next = old_next | load & id_select
set bit9_new [new_net eco1_read_bit9_next]
connect $spare(bit9_set) A1 $load_strobe
connect $spare(bit9_set) A2 $id_select
connect $spare(bit9_set) B1 $bit9_next
connect $spare(bit9_set) B2 $bit9_next
connect $spare(bit9_set) Y $bit9_new
connect $bit9 D $bit9_new

foreach {role name master_name} $spares {
  $spare($role) setDoNotTouch 1
  foreach iterm [$spare($role) getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] in [lmap net $tie_nets {$net getName}]} {
      fail "$name/[[$iterm getMTerm] getName] is still tied"
    }
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

report_estimate after
set channel [open $estimate a]
puts $channel ""
close $channel
report_checks -path_delay max -corner slow -from [sta_pin $request CLK] -to [sta_pin $ready D] \
  -fields {cap slew} -digits 1 >> $estimate
report_net -corner slow [get_full_name [get_nets [$token_repeated getName]]] >> $estimate

# CHANGED NETS
# Their wires and the release's route guides go, and the routing stage
# draws them again. Every other net keeps its wire.
set changed [list $ready_next $bit8_next $bit9_next $token_request_n $load_strobe $id_select \
  $token_repeated $ready_next_n $ready_new $bit8_next_n $bit8_new $bit9_new {*}$tie_nets]
set list [open [results_path eco1_nets.txt] w]
foreach net $changed {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    fail "[$net getName] is a [$net getSigType] net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  puts $list [$net getName]
}
close $list

# Spares by role for the report: name, master, cluster, connections
set list [open [results_path eco1_spares.txt] w]
foreach {role name master_name} $spares {
  regexp {^(spare_[a-z0-9]+_[0-9]+)_} $name -> cluster
  set pins {}
  foreach iterm [$spare($role) getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $list [join [list $role $name $master_name $cluster [location $spare($role)] {*}$pins] "\t"]
}
close $list
puts [read [set channel [open $estimate]]]
close $channel

write_db [results_path 6_1_patch.odb]
write_def [results_path 6_1_patch.def]
