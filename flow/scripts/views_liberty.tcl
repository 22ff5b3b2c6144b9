source flow/scripts/views_load.tcl
set corner $::env(VIEW_CORNER)
set model [file join $::env(VIEWS_DIR) model]

load_corner $corner
read_sdc [file join $model romblon_func_model.sdc]

# TIMING MODEL
# write_timing_model leaves out set_timing_derate, so this model is
# nominal, and derate_model.py moves its arcs by the figures below. Written
# after the other timing of a session, its clock to output came out 15 ps
# late at SS, so it goes first. It leaves the ports without their loads,
# and a load set again reaches the wires only once the SPEF is read again.
write_timing_model -library_name romblon_func_$corner -cell_name romblon [file join $model romblon_func_${corner}_nominal.lib]
read_sdc [file join $model romblon_func_model.sdc]
read_spef [file join $::env(VIEWS_DIR) romblon_$corner.spef]

# PORT FIGURES
# The flat block under the same constraints, for the read-back. The
# reference pins are those that sign-off takes, here with the clocks
# ideal at the ports as the model has them.
set channel [open [file join $model romblon_func_${corner}_ports.tsv] w]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
write_reference_arrivals $channel
write_port_figures $channel
close $channel

# DERATED ARCS
# For each edge at an input, what the derates move its setup and hold
# slack by. For each edge at an output, the late and early arrival under
# its load, to which derate_model.py fits the model's tables.
proc port_times {} {
  set times {}
  foreach port [get_ports *] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach edge {rise fall} {
      foreach delay {max min} {
        set ends [find_timing_paths [expr {$input ? "-${edge}_from" : "-${edge}_to"}] $port -path_delay $delay]
        if {![llength $ends]} {
          continue
        }
        set end [lindex $ends 0]
        dict set times $name $edge $delay [expr {$input ? [$end slack] : [$end data_arrival_time]}]
      }
    }
  }
  return $times
}
set derated [port_times]
unset_timing_derate
set nominal [port_times]

set channel [open [file join $model romblon_func_${corner}_derates.tsv] w]
puts $channel "port\tedge\tarc\tps"
dict for {port edges} $derated {
  set input [expr {[get_property [get_ports $port] direction] eq "input"}]
  dict for {edge delays} $edges {
    dict for {delay value} $delays {
      if {$input} {
        set row [list $port $edge [dict get {max setup min hold} $delay] [expr {[dict get $nominal $port $edge $delay] - $value}]]
      } else {
        set row [list $port $edge [dict get {max late min early} $delay] $value]
      }
      puts $channel [join [lreplace $row end end [format %.3f [sta::time_sta_ui [lindex $row end]]]] \t]
    }
  }
}
close $channel
