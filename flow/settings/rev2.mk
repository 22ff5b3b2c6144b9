# Settings of revision 2 laid out anew from its RTL, in revision 1's
# outline and pins. The stages and their values are revision 1's.

# OUTLINE
# Revision 1's die of 222.48 x 111.24 um, set in rows, so that revision 2
# keeps its slot whatever its netlist's area.
export OUTLINE_UTILIZATION = 0.54
export OUTLINE_CORE_ROWS = 396

# MACROS
export KEEPOUT_PIN_SIDE = 2.16
export KEEPOUT_PINLESS_SIDE = 2.16
export KEEPOUT_Y = 1.08
export MACRO_WEST_BAND = 10.0
export MACRO_EAST_BAND = 8.0
export MACRO_CHANNEL = 10.0
export GAIN_GAP = 4.0

# PLACEMENT
export GLOBAL_PLACE_DENSITY = 0.60
export PORT_CELL_REACH =

# SPARE CELLS
export SPARE_REACH = 23.0
