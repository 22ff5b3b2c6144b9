source flow/scripts/views_load.tcl
set corner $::env(VIEW_CORNER)

# AS SIGN-OFF TIMES IT
# The mode's own constraints, with their drivers and the reference pins
# chosen at this corner.
load_corner $corner
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

set channel [open [file join $::env(VIEWS_DIR) model romblon_func_${corner}_signoff.tsv] w]
write_reference_arrivals $channel
write_port_figures $channel
close $channel

# LIBERTY OF THE CORNER
# The read-back times the flat netlist in OpenSTA with the same files.
set channel [open [file join $::env(VIEWS_DIR) model romblon_${corner}_libraries.txt] w]
puts $channel [join [corner_libraries $corner] \n]
close $channel
