read_liberty -max $::env(LIBERTY_MAX)
read_liberty -min $::env(LIBERTY_MIN)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog tests/views/top.v
link_design romblon_top
read_sdc $::env(TOP_SDC)
source tests/views/port_slack.tcl
