source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source flow/scripts/mirror.tcl
load_stage 4_1_stitch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, apart from
# the registers that share their gated clock. Their pins leave the gated
# nets for the tree and join its leaves afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set macro_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# CLOCK GATES
# The RTL instantiates ICGx1, which needed 17 um of wire to the root
# buffer of its branch and gave 84 ps edges at SS. Each gate takes the x4
# size, of the same cell or of the variant's.
set gate_master ICGx4_ASAP7_75t_R
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
  set gate_master $::env(CLOCK_GATE_CELL)
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster $gate_master]
  }
}

# CLOCK TREE
# LVT buffers throughout, with the clock wires estimated on M5, where
# global routing keeps them. Non-default rules are left off, because
# timing repair after a tree that has them can stop with ODB-0445.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -repair_clock_nets

# CLOCK MUX
# In shift the ring registers take core_clk through the mux's A1 input.
# The tree builder treats that pin as a macro and puts a chain of delay
# buffers in front of it, which made the ring registers 216 ps late at FF
# against the others in shift. The chain is taken out, so that A1 hangs at
# the level of the clock gates, as the ring tree's own depth matches the
# depth below a gate.
set mux_input [[$block findInst u_ring_clock_mux/u_mux] findITerm A1]
set delay_buffers {}
set net [$mux_input getNet]
while {[set driver [$net getFirstOutput]] ne "NULL"
       && [string match u_ring_clock_mux/delaybuf_* [[$driver getInst] getName]]} {
  lappend delay_buffers [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}
$mux_input disconnect
$mux_input connect $net
foreach inst $delay_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
puts "clock mux: [llength $delay_buffers] delay buffers taken out ahead of A1"

# Nets below a gated clock net that drive registers, found through the
# tree's buffers.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set buffered 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # Dummy loads that balance the tree drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set buffered 1
      }
    }
    if {$buffered} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Each macro joins the leaf whose buffer stands nearest its clock pin. The
# leaves are all chosen before any macro is connected.
set chosen {}
dict for {inst net} $macro_clocks {
  set box [[$inst findITerm clk] getBBox]
  set x [$box xMin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf [tree_leaves $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $leaf
      set nearest $distance
    }
  }
  if {$best eq ""} {
    fail "no leaf of [$net getName] for [$inst getName]"
  }
  dict set chosen $inst [list $best $x $y]
  puts [format "%-40s on %-40s %.1f um from its buffer" [$inst getName] [$best getName] \
    [expr {double($nearest) / $dbu}]]
}

# A macro's clock pin and its wire slowed the leaf's edges to 130 ps at
# SS, so each macro gets a buffer of its own beside the pin, outside the
# keep-out. The buffer hangs on the net above the chosen leaf, level with
# the leaf buffers. Hung on the leaf itself, it put each macro one level
# below its registers, 30 to 60 ps late at SS in route-11. A BUFx12 drives
# the far end of that net 5 ps sooner than a BUFx8.
dict for {inst choice} $chosen {
  lassign $choice leaf x y
  set branch [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  [$inst findITerm clk] connect $branch
  set name [string map {/ _} [$inst getName]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {double($x) / $dbu - $::env(KEEPOUT_PIN_SIDE) - 1.0}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  puts [format "%-40s clock buffer on %s" [$inst getName] [$branch getName]]
}

# CLOCK PORTS
# Each clock port reached its tree's root buffers over up to 78 um of wire
# from the port's BUFx2 driver, which gave 148 ps edges at SS. A buffer
# beside each pin takes that wire.
foreach port {core_clk ring_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set die [$block getDieArea]
  set pin_y [expr {$pin_y < [$die dy] / 2.0 / $dbu ? $pin_y + 3.0 : $pin_y - 3.0}]
  insert_buffer -net $port -buffer_cell BUFx12_ASAP7_75t_L -location [list $pin_x $pin_y] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# STRAY SINKS
# Sink clustering can leave a register far from its leaf buffer. One 78 um
# away in route-07 had a 67 ps clock edge at TT against the limit of 60 ps.
# A register over 40 um from its leaf buffer moves to the nearest leaf of
# the same tree (clknet_leaf_<n>_<tree>), so it keeps the depth of the
# tree. An added buffer level made the register 59 ps late against the
# other port registers. Clock gates keep their leaves.
set stray_limit [expr {40 * $dbu}]
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree] && [$net getFirstOutput] ne "NULL"} {
    dict lappend leaves $tree $net
  }
}
set stray_count 0
dict for {tree nets} $leaves {
  foreach net $nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match *DF* [[$inst getMaster] getName]]
          || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $stray_limit} {
        continue
      }
      set best $net
      foreach other $nets {
        lassign [[[$other getFirstOutput] getInst] getLocation] other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $distance} {
          set best $other
          set distance $other_distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr stray_count
        puts [format "stray sink: %s from %s to %s, %.1f um from its buffer" [$inst getName] [$net getName] \
          [$best getName] [expr {double($distance) / $dbu}]]
      }
    }
  }
}
puts "stray sinks moved: $stray_count"

# WEST PORT BRANCH
# A variant may give the registers behind the west pixel inputs a branch
# of their own from the root: a chain of WEST_PORT_STAGES buffers of
# WEST_PORT_CELL, then WEST_PORT_LEAVES leaves along the edge. The tree
# balances them at SS with LVT delay buffers, whose delay falls less from
# SS to FF than that of the gated branches, so they end up early at SS and
# late at FF against the mean arrival that the port budgets count from.
# RVT buffers fall more, which turns both around.
if {[info exists ::env(WEST_PORT_STAGES)] && $::env(WEST_PORT_STAGES) ne ""} {
  set root [[[[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst] findITerm Y] getNet]
  set registers [lindex [west_port_paths] 0]

  # Registers along the edge from south to north
  set placed {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set west [tcl::mathfunc::min {*}[lmap entry $placed {lindex $entry 1}]]
  set middle [expr {([lindex $placed 0 2] + [lindex $placed end 2]) / 2}]

  # Every clock pin moves to the root, and the chain grows from the root
  # towards the middle of the edge, each buffer inserted next to the pins.
  set clock_pins {}
  foreach entry $placed {
    set iterm [[lindex $entry 0] findITerm CLK]
    $iterm disconnect
    $iterm connect $root
    lappend clock_pins [get_pins [string map {\\ ""} [[lindex $entry 0] getName]]/CLK]
  }
  lassign [[[$root getFirstOutput] getInst] getLocation] root_x root_y
  set stages $::env(WEST_PORT_STAGES)
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set x [expr {($root_x + ($west - $root_x) * $fraction) / double($dbu)}]
    set y [expr {($root_y + ($middle - $root_y) * $fraction) / double($dbu)}]
    insert_buffer -buffer_cell $::env(WEST_PORT_CELL) -load_pins $clock_pins -location [list $x $y] \
      -buffer_name west_port_clock_buffer -net_name west_port_clock
  }

  # One leaf for each group of neighbouring registers
  set leaves $::env(WEST_PORT_LEAVES)
  set size [expr {int(ceil(double([llength $placed]) / $leaves))}]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set pins [lrange $clock_pins $first [expr {$first + $size - 1}]]
    set x [expr {($west / double($dbu)) + 1.0}]
    set y [expr {([lindex $group 0 2] + [lindex $group end 2]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(WEST_PORT_CELL) -load_pins $pins -location [list $x $y] \
      -buffer_name west_port_leaf_buffer -net_name west_port_leaf
  }
  puts "west port branch: [llength $placed] registers, $stages stages and $leaves leaves of $::env(WEST_PORT_CELL)"

  # Tree buffers left without a load are taken out.
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1)} {
        set net [$output getNet]
        puts "west port branch: [$inst getName] drives nothing and is taken out"
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
    }
  }
}

# LEGALIZATION
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency of the west port registers against the mean of all registers
if {[info exists ::env(WEST_PORT_STAGES)] && $::env(WEST_PORT_STAGES) ne ""} {
  set latencies [dict get [::clock_arrival::latencies] core_clk]
  set names [lmap inst $registers {string map {\\ ""} [$inst getName]}]
  foreach corner {slow fast} {
    set all {}
    set ports {}
    dict for {pin corners} $latencies {
      if {![dict exists $corners $corner]} {
        continue
      }
      set time [dict get $corners $corner]
      lappend all $time
      if {[get_name [$pin instance]] in $names} {
        lappend ports $time
      }
    }
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$all]] / [llength $all]}]
    puts [format "west port branch at %s: registers %.1f to %.1f ps, mean of all registers %.1f ps" $corner \
      [expr {[tcl::mathfunc::min {*}$ports] * 1e12}] [expr {[tcl::mathfunc::max {*}$ports] * 1e12}] [expr {$mean * 1e12}]]
  }
}

# DESIGN RULES
# The scan nets were joined after placement.
repair_design -verbose

# With the west port branch, the mean arrival is taken again once the
# tree's nets are repaired, so that hold repair aims where sign-off will.
if {[info exists ::env(WEST_PORT_STAGES)] && $::env(WEST_PORT_STAGES) ne ""} {
  read_constraints func
  set_propagated_clock [all_clocks]
}

# TIMING REPAIR
# Setup and hold at both corners in func, then with the BIST select free,
# which adds the paths of mbist.
estimate_parasitics -placement
repair_setup
repair_hold 15
unset_case_analysis [bist_select]
repair_setup
repair_hold 15

detailed_placement
mirror_cells
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
check_supplies

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_cts -out_file [report_path 4_2_cts.txt]

write_db [results_path 4_2_tree.odb]
