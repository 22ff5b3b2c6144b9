source flow/scripts/load.tcl

# The synthesized netlist of the patched RTL keeps its modules. Linked
# flat, its instances take the names that the layout's netlist uses.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog [results_path 1_2_yosys.v]
link_design $::env(DESIGN_NAME)
write_verilog [results_path eco1_synth_flat.v]
