source flow/scripts/load.tcl
load_stage 2_5_taps.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Registers and latches have a CLK pin, clock gates a GCLK pin as well.
proc is_register {master} {
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

# SCAN FLOP SWAP
# scan_replace fails on this kit, so each DFFHQN is replaced by the SDFH of
# the same size and threshold voltage, under the same name. SE takes
# scan_en. SI takes the flop's own QN until the chains are stitched, so
# that no input is left floating.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master]} {
    continue
  }
  set name [$inst getName]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[string match SDFH* [$master getName]]} {
      continue
    }
    fail "$name is a [$master getName], which has no scan twin"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

# CHECK
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_register $master] && ![string match SDFH* [$master getName]]} {
    puts "not a scan flop: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain} {
  fail "$plain registers are not scan flops"
}
puts "scan flops swapped: $swapped"

write_db [results_path 2_6_scan.odb]
