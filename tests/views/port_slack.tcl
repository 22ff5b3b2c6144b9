# WORST SLACK BY PORT AND EDGE
set channel [open $::env(SLACK_OUT) w]
foreach port [lsort [lmap port [get_ports {pix_* ring_in_* ring_out_* scan_in* scan_out*}] {get_full_name $port}]] {
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "from" : "to"}]
  set row [list port $port]
  foreach delay {max min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_$side [get_ports $port] -path_delay $delay]
      lappend row [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
    }
  }
  puts $channel [join $row \t]
}
close $channel
