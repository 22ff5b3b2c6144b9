source flow/scripts/load.tcl
set stage [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "6_final"}]
load_stage $stage.odb func

# The routed layout has its SPEF. Before routing, the wires are estimated
# from placement as in the flow's own timing.
set ::clock_tree_built 1
read_constraints func
if {[file exists [results_path $stage.spef]]} {
  read_spef [results_path $stage.spef]
} elseif {$stage eq "6_final"} {
  fail "no [results_path $stage.spef]"
} else {
  estimate_parasitics -placement
}

# REGIONS
# A register belongs to its unit's band (lane 0, lane 1 or the shared
# logic) and to the west, middle or east third of the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set third [expr {([$core xMax] - [$core xMin]) / 3.0}]

proc region_of {pin} {
  global core third
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[string match u_lane0/* $name]} {
    set band lane0
  } elseif {[string match u_lane1/* $name]} {
    set band lane1
  } else {
    set band shared
  }
  set inst [sta::sta_to_db_inst $cell]
  set x [lindex [$inst getLocation] 0]
  set column [expr {min(2, int(($x - [$core xMin]) / $third))}]
  return "$band/[lindex {west middle east} $column]"
}

# LATENCY BY CLOCK AND REGION
# The arrival of each register's active edge, midway between early and
# late, as the port budgets use it.
set table [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set region [region_of $pin]
    dict for {corner seconds} $corners {
      dict lappend table [list $clock $corner $region] [expr {$seconds * 1e12}]
    }
  }
}

set output [report_path [lindex [split $stage _] 0]_clock_latency.txt]
set report [open $output w]
puts $report [format "%-9s %-7s %-15s %7s %9s %9s %9s %9s" clock corner region sinks min_ps mean_ps max_ps skew_ps]
foreach key [lsort [dict keys $table]] {
  lassign $key clock corner region
  set values [dict get $table $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-9s %-7s %-15s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner $region [llength $values] $low $mean $high [expr {$high - $low}]]
}
close $report
puts [read [set channel [open $output]]]
close $channel
