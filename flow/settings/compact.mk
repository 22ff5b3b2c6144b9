# Settings of the derivative romblon_compact.

# OUTLINE
# Set in rows, because sizing from a utilization rounds to 353 rows and a
# die over 19,800 um2. 352 rows give a die of 198.72 x 99.36 um, and
# cells and macros fill about 68.3% of the core. The floorplan check
# holds both figures.
export OUTLINE_UTILIZATION = 0.683
export OUTLINE_CORE_ROWS = 352

# MACROS
# The pin side keeps the release's keep-out for pin access and hold
# buffers. The sides without pins keep two rows above and below and ten
# sites beside, wider than any spacing rule between the rails and the
# macros' M1 to M3 obstructions, and every row still ends on a tap.
export KEEPOUT_PIN_SIDE = 2.16
export KEEPOUT_PINLESS_SIDE = 0.54
export KEEPOUT_Y = 0.54
export MACRO_WEST_BAND = 10.0
export MACRO_EAST_BAND = 8.0
export MACRO_CHANNEL = 10.0
export GAIN_GAP = 4.0

# PLACEMENT
# Ten points above the starting density of the rows, as in the release.
# Every cell on an input port's net stands within 6 um of the pin, which
# holds the pin's edge inside the range of the timing models.
export GLOBAL_PLACE_DENSITY = 0.76
export PORT_CELL_REACH = 6.0

# SPARE CELLS
export SPARE_REACH = 23.0
