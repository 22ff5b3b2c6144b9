# Settings of revision 1's layout, as released. flow/config.mk still
# exports the release's PLACE_DENSITY and MACRO_ROWS_HALO_X/Y for the
# synthesis stamp, and the stages read the values below instead.

# OUTLINE
# The core is sized for this share of cells and macros.
export OUTLINE_UTILIZATION = 0.54
export OUTLINE_CORE_ROWS =

# MACROS
# Keep-outs in um on the pin side (west), on the other vertical side and
# above and below. Bands and channels in um between the core edges and
# the macro columns.
export KEEPOUT_PIN_SIDE = 2.16
export KEEPOUT_PINLESS_SIDE = 2.16
export KEEPOUT_Y = 1.08
export MACRO_WEST_BAND = 10.0
export MACRO_EAST_BAND = 8.0
export MACRO_CHANNEL = 10.0
export GAIN_GAP = 4.0

# PLACEMENT
# No port cell is moved before global routing.
export GLOBAL_PLACE_DENSITY = 0.60
export PORT_CELL_REACH =

# SPARE CELLS
# Planning radius of a cluster, in um
export SPARE_REACH = 23.0
