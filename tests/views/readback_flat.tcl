set channel [open $::env(LIBERTY_LIST)]
foreach lib [split [string trim [read $channel]] \n] {
  read_liberty $lib
}
close $channel
read_verilog $::env(BLOCK_NETLIST)
link_design romblon

# The SPEF goes after the constraints, because a load set later reaches
# the extracted wires only once the SPEF is read again.
read_sdc $::env(TOP_SDC)
read_spef $::env(BLOCK_SPEF)
source tests/views/port_slack.tcl
