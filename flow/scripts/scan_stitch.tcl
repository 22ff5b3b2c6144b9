source flow/scripts/load.tcl
source flow/scripts/checks.tcl
load_stage 3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# SCAN FLOPS
# Each flop is kept with the centre of its cell in um. Spare flops stay
# off the chains, with their pins tied, until a change uses them.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  fail "only $flop_count scan flops found"
}

# CHAIN REGIONS
# The chains take vertical strips of the core from west to east, with the
# same number of flops each, so that chain k lies nearest its own pins on
# the south edge.
set flops [lsort -real -index 1 $flops]
set strips {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  lappend strips [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
}

# Serpentine through bins of 8 rows, west to east in one bin and east to
# west in the next.
proc serpentine {flops bin upward} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int(floor([lindex $flop 2] / $bin))}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# ORDER
# A chain starts and ends at the south edge: it climbs through the west
# half of its strip and comes back down through the east half.
set bin [expr {8 * 0.270}]
set chains {}
foreach strip $strips {
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $bin 1] \
    [serpentine [lrange $strip $half end] $bin 0]]
  set chain [lmap flop $order {lindex $flop 0}]

  # A synchronizer's first stage may be metastable, so it never drives the
  # scan output. The chain then ends on its neighbour instead.
  set last [expr {[llength $chain] - 1}]
  while {[string match */first_stage* [[lindex $chain $last] getName]]} {
    incr last -1
  }
  if {$last != [llength $chain] - 1} {
    set end [lindex $chain $last]
    set chain [lreplace $chain $last $last]
    lappend chain $end
  }
  lappend chains $chain
}

# STITCHING
# SI leaves the flop's own QN. The first flop takes scan_in, each next one
# the QN of the one before, and the last drives the buffer of scan_out in
# place of the tie cell that held it low.
proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc connect_si {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst [lindex $chains $chain] {
    connect_si $inst $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set output [port_net "scan_out\[$chain\]"]
  set driver [$output getFirstOutput]
  if {$driver eq "NULL"} {
    fail "scan_out\[$chain\] has no driver"
  }
  set buffer [$driver getInst]
  set tied [[$buffer findITerm A] getNet]
  foreach iterm [$tied getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $previous
  if {[llength [$tied getITerms]] == 0} {
    odb::dbNet_destroy $tied
  }
}

# SCAN INPUT BUFFERS
# The inputs drove nothing before stitching, so the port buffering left
# them out.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  insert_buffer -net "scan_in\[$chain\]" -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}
global_connect

# LEGALIZATION
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}

# CHECK
# Each chain is walked from its scan input through the SI pins, and every
# scan flop lies on exactly one chain.
set seen {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_buffer [[lindex [[port_net "scan_in\[$chain\]"] getITerms] 0] getInst]
  set net [[$input_buffer findITerm Y] getNet]
  set length 0
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $seen [$next getName]]} {
      fail "[$next getName] is on two chains"
    }
    dict set seen [$next getName] $chain
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set output_buffer [[[port_net "scan_out\[$chain\]"] getFirstOutput] getInst]
  if {[[$output_buffer findITerm A] getNet] ne $net} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[string match */first_stage* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
if {[dict size $seen] != $flop_count} {
  fail "[dict size $seen] of $flop_count scan flops are on a chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
  fail "chain lengths $shortest to $longest differ by more than 5%"
}

# CHAIN FILES
# SDFH has only QN, so every stage inverts. A chain of odd length gives
# scan_out the inverse of what entered scan_in.
set description [open [results_path scan_chains.txt] w]
set parity [open [results_path scan_parity.txt] w]
puts $description "# chain position instance, position 0 next to scan_in"
puts $parity "# chain length inversions parity, parity 1 means scan_out is inverted"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach inst [lindex $chains $chain] {
    puts $description "$chain $position [$inst getName]"
    incr position
  }
  puts $parity "$chain $position $position [expr {$position % 2}]"
}
close $description
close $parity
puts "scan chains: $chain_count, lengths $shortest to $longest"

write_db [results_path 4_1_stitch.odb]
