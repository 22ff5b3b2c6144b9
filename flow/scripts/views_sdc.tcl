source flow/scripts/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set mode $::env(MODE)

# SLOW CORNER WITH EXTRACTED WIRES
# The reference pins of the port budgets are chosen as sign-off chooses
# them at SS, with the built tree and the extracted wires.
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db [results_path 6_final.odb]
read_spef [results_path 6_final.spef]

set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

write_sdc -no_timestamp [file join $::env(VIEWS_DIR) romblon_$mode.sdc]
