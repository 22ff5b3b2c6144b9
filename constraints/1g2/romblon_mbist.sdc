# BIST SELECT
# The select is left free. The controller issues its first write in the
# cycle after bist_active rises, through the select of every macro's BIST
# mux and the lane clock gate enables, so both sides of each mux and the
# select's own transition are timed. The mode is the at-speed one with
# the memory test running or starting.

source constraints/1g2/romblon_at_speed.sdc
