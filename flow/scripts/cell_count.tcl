read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COUNTS
# Logic cells leave out buffers and tie cells, as the size check does.
array set count {all 0 logic 0 buffer 0 tie 0 register 0 gate 0 macro 0 L 0 R 0 SL 0}
array set unit {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr count(macro)
    continue
  }
  incr count(all)
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour
  incr count($flavour)
  if {[string match BUF* $name]} {
    incr count(buffer)
    continue
  }
  if {[string match TIE* $name]} {
    incr count(tie)
    continue
  }
  incr count(logic)
  if {[string match DFF* $name]} {
    incr count(register)
  }
  if {[string match ICG* $name]} {
    incr count(gate)
  }
  set path [split [$inst getName] /]
  set top [lindex $path 0]
  if {$top in {u_lane0 u_lane1} && [llength $path] > 2} {
    set top $top/[lindex $path 1]
  }
  if {[llength $path] == 1} {
    set top (top)
  }
  incr unit($top)
}

set report [open $::env(REPORTS_DIR)/1_3_cell_count.txt w]
puts $report [format "%-28s %7d" "cells" $count(all)]
puts $report [format "%-28s %7d" "logic cells" $count(logic)]
puts $report [format "%-28s %7d" "buffers" $count(buffer)]
puts $report [format "%-28s %7d" "tie cells" $count(tie)]
puts $report [format "%-28s %7d" "registers" $count(register)]
puts $report [format "%-28s %7d" "clock gates" $count(gate)]
puts $report [format "%-28s %7d" "macros" $count(macro)]
puts $report [format "%-28s %7.1f um2" "cell area" $area]
foreach flavour {L R SL} {
  puts $report [format "%-28s %6.1f%%" "${flavour}VT share" [expr {100.0 * $count($flavour) / $count(all)}]]
}
puts $report "\nlogic cells by unit"
foreach name [lsort [array names unit]] {
  puts $report [format "  %-26s %7d" $name $unit($name)]
}
close $report
puts [read [set channel [open $::env(REPORTS_DIR)/1_3_cell_count.txt]]]
close $channel
