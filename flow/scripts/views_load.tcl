source flow/scripts/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# One corner a session, with the extracted wires. With several corners
# loaded, the fast model takes the slow corner's clock to output.
proc corner_libraries {corner} {
  set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
  return [concat $::env($libraries) $::env(ADDITIONAL_LIBS)]
}

proc load_corner {corner} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db [results_path 6_final.odb]
  read_spef [file join $::env(VIEWS_DIR) romblon.spef]
}

# Early and late arrival at the pin that sign-off takes as each clock's
# reference at this corner.
proc write_reference_arrivals {channel} {
  foreach clock {core_clk ring_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    set row [list reference $clock [get_full_name $pin]]
    foreach delay {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $delay]
      set times {}
      while {[$paths has_next]} {
        lappend times [[$paths next] arrival]
      }
      $paths finish
      lappend row [format %.3f [sta::time_sta_ui [tcl::mathfunc::$delay {*}$times]]]
    }
    puts $channel [join $row \t]
  }
}

# Worst setup and hold slack of each pixel, ring and scan port, for a
# rising and a falling edge at the port.
proc write_port_figures {channel} {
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
}
