source flow/scripts/load.tcl
set label $::env(LABEL)
read_db [results_path $::env(INPUT).odb]
set block [ord::get_db_block]

# CHECKED AREA
# The box around every point of the changed nets' wires, 2 um wider on
# each side, taken from the eco1 database. The release is checked in the
# same box, so that markers it already had can be told apart.
set box_file [report_path eco1_drc_box.txt]
if {$label eq "eco1"} {
  set list [open [results_path eco1_nets.txt]]
  set xs {}
  set ys {}
  set decoder [odb::dbWireDecoder]
  foreach name [lsearch -all -inline -not [split [read $list] \n] ""] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  close $list
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set box [lmap edge $box sign {-1 -1 1 1} {expr {$edge + $sign * $margin}}]
  set channel [open $box_file w]
  puts $channel $box
  close $channel
} else {
  set channel [open $box_file]
  set box [string trim [read $channel]]
  close $channel
}

# DESIGN RULES
# The detailed router's own checker, on every layer, as a routed block is
# checked at sign-off.
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {2 * [$block getDbUnitsPerMicron]}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
set report [report_path eco1_drc_$label.rpt]
drt::check_drc -box $box -output_file $report -marker_name eco1
puts "markers in ($box): [[$block findMarkerCategory eco1] getMarkerCount]"

# The checker lists markers in no fixed order, so they are sorted for the
# comparison.
set channel [open $report]
set markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} [read $channel]]
close $channel
set channel [open [report_path eco1_drc_$label.txt] w]
puts $channel [join [lsort $markers] \n]
close $channel
