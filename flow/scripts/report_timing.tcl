source flow/scripts/load.tcl
set mode $::env(MODE)
load_stage 3_place.odb $mode
estimate_parasitics -placement

# The unit of a pin is the module path that holds it, two levels deep in
# a lane (u_lane0/u_gain) and one level elsewhere (u_ring).
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "(ports)"
  }
  set path [lrange [split $name /] 0 end-2]
  if {[lindex $path 0] in {u_lane0 u_lane1} && [llength $path] > 1} {
    return [join [lrange $path 0 1] /]
  }
  if {[llength $path] == 0} {
    return "(top)"
  }
  return [lindex $path 0]
}

set report [open [report_path 3_place_timing_$mode.txt] w]

# SUMMARY
puts $report "mode $mode, placed, ideal clocks, estimated wires"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# WORST PATHS BY UNIT
# Endpoints are grouped by the unit that holds them, worst first.
set ends [find_timing_paths -path_delay max -group_path_count 30000 -endpoint_path_count 1 \
  -slack_max 1000 -sort_by_slack]
array set worst {}
array set failing {}
foreach end $ends {
  set pin [[$end path] pin]
  set unit [unit_of $pin]
  set slack [sta::time_sta_ui [$end slack]]
  if {![info exists worst($unit)]} {
    set worst($unit) $end
    set failing($unit) 0
  }
  if {$slack < 0} {
    incr failing($unit)
  }
}
set units [lsort -command {apply {{a b} {
  upvar #0 worst worst
  expr {[$worst($a) slack] < [$worst($b) slack] ? -1 : [$worst($a) slack] > [$worst($b) slack]}
}}} [array names worst]]

# The path ends are gone once another search runs, so the endpoints are
# kept by name for the path reports.
puts $report "\nunit                        worst slack   failing endpoints   start unit"
set endpoints {}
foreach unit $units {
  set end $worst($unit)
  set start [[[$end path] start_path] pin]
  puts $report [format "%-26s %10.1f ps %12d        %s" $unit [sta::time_sta_ui [$end slack]] \
    $failing($unit) [unit_of $start]]
  lappend endpoints [get_full_name [[$end path] pin]]
}
close $report

# PATHS
foreach endpoint [lrange $endpoints 0 9] {
  if {[string first / $endpoint] < 0} {
    set to [get_ports $endpoint]
  } else {
    set to [get_pins $endpoint]
  }
  report_checks -path_delay max -to $to -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> [report_path 3_place_timing_$mode.txt]
}

puts [read [set channel [open [report_path 3_place_timing_$mode.txt]]]]
close $channel
