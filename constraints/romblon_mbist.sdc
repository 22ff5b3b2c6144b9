# BIST SELECT
# The memory test owns the macros, so only the BIST side of each macro's
# mux is timed. The register has only QN, the inverse of bist_active.
set_case_analysis 0 [get_pins u_mbist/bist_active*/QN]

source constraints/romblon_at_speed.sdc
