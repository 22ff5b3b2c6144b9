source flow/scripts/load.tcl
source flow/scripts/checks.tcl
load_stage 4_1_stitch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocked them
# well before the registers that they share a gated clock with. Their pins
# leave the gated nets for the tree and join its leaves afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set macro_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# CLOCK TREE
# LVT buffers throughout, with the clock wires estimated on M5, where
# global routing keeps them. Non-default rules are left off because
# timing repair on such a tree stopped with ODB-0445 on this kit.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $tree_buffers \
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

# Each macro joins the leaf whose buffer stands nearest its clock pin.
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
  [$inst findITerm clk] connect $best
  puts [format "%-40s on %-40s %.1f um from its buffer" [$inst getName] [$best getName] \
    [expr {double($nearest) / $dbu}]]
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

# DESIGN RULES
# The scan nets were joined after placement.
repair_design -verbose

# TIMING REPAIR
# Setup and hold at both corners in func, then with the BIST select free,
# which adds the paths of mbist.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
unset_case_analysis [bist_select]
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose

detailed_placement
optimize_mirroring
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
