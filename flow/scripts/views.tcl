source flow/scripts/load.tcl
read_db [results_path 6_final.odb]
set views $::env(VIEWS_DIR)

# ABSTRACT
# Every layer that holds a shape is obstructed over the whole block, M8
# and M9 included, so a top meets the block only at its pins.
set lef [file join $views romblon.lef]
write_abstract_lef -bloat_occupied_layers $lef
set channel [open $lef]
set text [read $channel]
close $channel
set channel [open $lef w]
puts $channel "# Written by flow/scripts/views.tcl from the routed database."
puts -nonewline $channel $text
close $channel

# NETLIST WITH SUPPLY PINS
# Fill, decap and tap cells stay in, because a top-level LVS needs them.
write_verilog -include_pwr_gnd [file join $views romblon_supply.v]
