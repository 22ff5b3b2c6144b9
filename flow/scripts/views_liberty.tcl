source flow/scripts/views_load.tcl
set corner $::env(VIEW_CORNER)
set session $::env(VIEW_SESSION)
set model [file join $::env(VIEWS_DIR) model]
set name romblon_func_${corner}_$session

load_corner $corner

# SESSION SETTING
# Edges and load at the ports, from views.mk. The late session has the
# slowest clock edge and ideal data edges, the early session an ideal
# clock edge and the slowest data edges, so that every entry taken from
# a session is at its worst over the allowed ranges.
proc clock_ports {} {
  set ports {}
  foreach port [get_ports *] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend ports $port
    }
  }
  return $ports
}

proc constrain {load} {
  read_sdc [file join $::model romblon_func_model.sdc]
  set_input_transition $::env(VIEW_DATA_SLEW) [all_inputs]
  set_input_transition $::env(VIEW_CLOCK_SLEW) [clock_ports]
  set_load -pin_load $load [all_outputs]
}
constrain $::env(VIEW_LOAD)

# TIMING MODEL
# write_timing_model leaves out set_timing_derate, so this model is
# nominal, and derate_model.py moves its arcs by the figures below. Written
# after the other timing of a session, its clock to output came out 15 ps
# late at SS, so it goes first. It leaves the ports without their loads,
# and a load set again reaches the wires only once the SPEF is read again.
write_timing_model -library_name $name -cell_name romblon [file join $model ${name}_nominal.lib]

# DERATED ARCS
# For each edge at an input, its setup and hold slack. For each edge at
# an output, the late and early arrival.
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

# The output arrivals are taken at both ends of the allowed load, to
# which derate_model.py fits each clock to output table.
set derated {}
foreach load $::env(VIEW_FIT_LOADS) {
  constrain $load
  read_spef [file join $::env(VIEWS_DIR) romblon.spef]
  dict set derated $load [port_times]
}
unset_timing_derate
set nominal [port_times]

set channel [open [file join $model ${name}_derates.tsv] w]
puts $channel "port\tedge\tarc\tload\tps"
dict for {load times} $derated {
  dict for {port edges} $times {
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    if {$input && $load != [lindex $::env(VIEW_FIT_LOADS) 0]} {
      continue
    }
    dict for {edge delays} $edges {
      dict for {delay value} $delays {
        if {$input} {
          set row [list $port $edge [dict get {max setup min hold} $delay] - [expr {[dict get $nominal $port $edge $delay] - $value}]]
        } else {
          set row [list $port $edge [dict get {max late min early} $delay] $load $value]
        }
        puts $channel [join [lreplace $row end end [format %.3f [sta::time_sta_ui [lindex $row end]]]] \t]
      }
    }
  }
}
close $channel
