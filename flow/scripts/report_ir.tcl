source flow/scripts/load.tcl
load_stage 3_place.odb func
estimate_parasitics -placement

# STATIC DROP ESTIMATE
# Cell power from the timer's default activity at the slow corner, plus
# each macro's power as sign-off's workload gave it on route-11: 4.3 mW
# for 256 words and 3.4 mW for 64. At 1.5 and 0.6 mW the estimate missed
# the hot spot over the 64-word macros. The grid is fed over its M9 pins.
# The platform gives M8 and M9 no resistance, so they take the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x34 -
    fakeram7_256x32 { set_pdnsim_inst_power -inst [$inst getName] -power 4.3e-3 -corner slow }
    fakeram7_64x28 { set_pdnsim_inst_power -inst [$inst getName] -power 3.4e-3 -corner slow }
  }
}
report_power -scene slow > [report_path 3_place_power.txt]

sta::redirect_file_begin [report_path 3_place_ir.txt]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}
sta::redirect_file_end
puts [read [set channel [open [report_path 3_place_ir.txt]]]]
close $channel
