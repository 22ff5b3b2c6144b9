read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
read_liberty -max $::env(LIBERTY_MAX)
read_liberty -min $::env(LIBERTY_MIN)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog tests/views/top.v
link_design romblon_top

# ABSTRACT AS READ
set master [[ord::get_db] findMaster romblon]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $::env(ABSTRACT_OUT) w]
puts $channel [join [list size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]] \t]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
      puts $channel [join [list pin [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] {*}$corners] \t]
    }
  }
}
foreach box [$master getObstructions] {
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  puts $channel [join [list obstruction [[$box getTechLayer] getName] {*}$corners] \t]
}
close $channel

read_sdc $::env(TOP_SDC)
source tests/views/port_slack.tcl
