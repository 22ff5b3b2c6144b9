source flow/scripts/load.tcl
source flow/scripts/checks.tcl
load_stage 3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# STANDARD-CELL AREA
# The rows are cut around every macro and its keep-out, so they are the
# area that a spare must reach.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# The nearest point of a row to (x, y), kept 3 um inside the row's ends
# where the row is long enough, so that a cluster does not start at a
# macro's keep-out.
proc nearest_row_point {x y} {
  global rows
  set best ""
  foreach row $rows {
    lassign $row left bottom right top
    if {$right - $left > 6.0} {
      set left [expr {$left + 3.0}]
      set right [expr {$right - 3.0}]
    }
    set row_x [expr {min(max($x, $left), $right)}]
    set row_y [expr {($bottom + $top) / 2}]
    set distance [expr {hypot($row_x - $x, $row_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best [list $row_x $row_y]
      set nearest $distance
    }
  }
  return $best
}

# Sample points of the rows, every fourth row and every micron along it.
set samples {}
set index 0
foreach row [lsort -real -index 1 $rows] {
  lassign $row left bottom right top
  if {[incr index] % 4} {
    continue
  }
  for {set x $left} {$x <= $right} {set x [expr {$x + 1.0}]} {
    lappend samples [list $x [expr {($bottom + $top) / 2}]]
  }
}

# CLUSTER SITES
# One line of clusters runs along the middle of each third of the core
# height: the lane 1 band in the south, the middle band and the lane 0
# band in the north. The columns are close enough that a point halfway
# between two lines and two columns is within the planning radius. The
# radius is the variant's, 2 um under the 25 um target, which leaves
# room for the cluster's own spread once legalized.
set radius $::env(SPARE_REACH)
set band_height [expr {$core_height / 3}]
set half_pitch [expr {sqrt($radius * $radius - $band_height * $band_height / 4)}]
set columns [expr {int(ceil($core_width / (2 * $half_pitch)))}]
set bands {lane1 middle lane0}

proc band_of {y} {
  global bands band_height core_bottom
  return [lindex $bands [expr {min(2, max(0, int(($y - $core_bottom) / $band_height)))}]]
}

set sites {}
foreach band $bands line {0 1 2} {
  set y [expr {$core_bottom + ($line + 0.5) * $band_height}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $core_width / $columns}]
    lappend sites [nearest_row_point $x $y]
  }
}

# A grid point inside a macro moves to the nearest row, which can leave a
# corner of a channel out of reach. Each row sample still out of reach
# gets a cluster of its own until every one is covered.
proc farthest_sample {} {
  global samples sites
  set worst 0.0
  set worst_sample ""
  foreach sample $samples {
    lassign $sample x y
    set nearest ""
    foreach site $sites {
      set distance [expr {hypot([lindex $site 0] - $x, [lindex $site 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_sample $sample
    }
  }
  return [list $worst $worst_sample]
}
while {[lindex [set farthest [farthest_sample]] 0] > $radius} {
  lappend sites [nearest_row_point {*}[lindex $farthest 1]]
}
puts [format "spare clusters: %d, %d columns, every row within %.1f um of a cluster centre" \
  [llength $sites] $columns [lindex $farthest 0]]

# CLUSTER CONTENTS
# Enough for a small logic fix. The kit has no two-input multiplexer, so
# an AO22 with one of the inverters on its select serves as one. Every
# gate is LVT, as most of the design is, so a fix on a critical path
# keeps its speed.
set gates {
  inverter INVx2_ASAP7_75t_L 4
  buffer BUFx2_ASAP7_75t_L 3
  buffer_strong BUFx4_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2 NOR2x1_ASAP7_75t_L 3
  aoi21 AOI21x1_ASAP7_75t_L 2
  oai21 OAI21x1_ASAP7_75t_L 2
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 2
  mux AO22x1_ASAP7_75t_L 2
}
set flop_master SDFHx1_ASAP7_75t_L
set tie_master TIELOx1_ASAP7_75t_L
set tie_group 6

# NAMES AND PLACES
# Clusters are named by band and by their order west to east within it,
# for example spare_lane0_3_nand2_1.
set named {}
foreach site $sites {
  dict lappend named [band_of [lindex $site 1]] $site
}

proc member_location {site index} {
  global dbu
  lassign $site x y
  set column [expr {$index % 6}]
  set line [expr {$index / 6}]
  return [list [expr {round(($x + ($column - 3) * 1.0) * $dbu)}] [expr {round(($y + ($line - 2) * 0.27) * $dbu)}]]
}

proc create_cell {name master_name site index} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[member_location $site $index]
  $inst setPlacementStatus PLACED
  return $inst
}

# Every input pin goes to the tie net of its group. One tie cell serves
# six cells, so that no tie net is long or heavy enough for repair to
# want a buffer on it.
proc tie_inputs {inst tie_net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
}

set flop_count 0
set gate_count 0
set tie_count 0
set area 0.0
set held {}
set record [open [results_path spares.txt] w]
puts $record "# instance master, as inserted"
foreach band $bands {
  set number 0
  foreach site [lsort -real -index 0 [dict get $named $band]] {
    set prefix spare_${band}_$number
    set index 0
    set group 0
    set cells {}

    foreach {kind master_name count} $gates {
      for {set copy 0} {$copy < $count} {incr copy} {
        lappend cells [list ${prefix}_${kind}_$copy $master_name]
      }
    }

    # Scan flops go to every other cluster, in a checkerboard over the
    # bands, two to a cluster.
    if {($number + [lsearch $bands $band]) % 2 == 0} {
      lappend cells [list ${prefix}_flop_0 $flop_master] [list ${prefix}_flop_1 $flop_master]
    }

    set tie_net ""
    foreach cell $cells {
      lassign $cell name master_name
      if {$group % $tie_group == 0} {
        set tie [create_cell ${prefix}_tie_[expr {$group / $tie_group}] $tie_master $site $index]
        incr index
        incr tie_count
        lappend held $tie
        # A net must not share its tie cell's name, which Yosys refuses.
        set tie_net [odb::dbNet_create $block ${prefix}_low_[expr {$group / $tie_group}]]
        [$tie findITerm L] connect $tie_net
        lappend held $tie_net
        set area [expr {$area + [[$tie getMaster] getWidth] * [[$tie getMaster] getHeight] / double($dbu) / $dbu}]
      }
      incr group

      set inst [create_cell $name $master_name $site $index]
      incr index
      tie_inputs $inst $tie_net
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
      # A dont_touch register stops the tree builder (ODB-0370), so the
      # flops stay free and only their tie nets are held.
      if {$master_name eq $flop_master} {
        incr flop_count
      } else {
        lappend held $inst
        incr gate_count
      }
    }
    incr number
  }
}
global_connect

# DONT_TOUCH
# Set once every pin is connected, because a held instance takes no new
# connection, its supplies included (ODB-0369).
foreach object $held {
  $object setDoNotTouch 1
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $record "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $record
puts [format "spare cells: %d gates, %d scan flops, %d tie cells, %.1f um2" $gate_count $flop_count $tie_count $area]

# CHECKS
check_supplies 1
check_constraints func

write_db [results_path 3_1b_spares.odb]
