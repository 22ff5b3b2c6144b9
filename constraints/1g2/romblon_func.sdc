# BIST SELECT
# The memory test does not run, so only the functional side of each
# macro's BIST mux is timed. The register has only QN, the inverse of
# bist_active.
set_case_analysis 1 [get_pins u_mbist/bist_active*/QN]

source constraints/1g2/romblon_at_speed.sdc
