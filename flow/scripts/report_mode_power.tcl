source flow/scripts/load.tcl
set ::clock_tree_built 1

# POWER AND DROP BY MODE
# The routed block's power and static drop in one mode, by the same method
# for func and shift, so that shift can be judged against the sign-off
# figures of func. func takes the timer's default activity at 1 GHz. In
# shift every net toggles at half the rate of the 100 MHz clock, as random
# patterns do, and all 16 macros stay enabled and clocked, each at a tenth
# of its 1 GHz read power. M8 and M9 take the extraction rules' resistance.
set mode $::env(MODE)
load_stage 6_final.odb $mode
set_propagated_clock [all_clocks]
read_spef -corner slow [results_path 6_final.spef]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set scale 1.0
if {$mode eq "shift"} {
  set_power_activity -global -activity 0.5
  set scale 0.1
}
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x34 -
    fakeram7_256x32 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {1.5e-3 * $scale}] -corner slow }
    fakeram7_64x28 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {0.6e-3 * $scale}] -corner slow }
  }
}

sta::redirect_file_begin [report_path 6_power_$mode.txt]
report_power -corner slow
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}
sta::redirect_file_end
puts [read [set channel [open [report_path 6_power_$mode.txt]]]]
close $channel
