# Settings of the speed grade romblon_1g2: revision 2's function at
# 1.2 GHz in revision 2's outline and pins.

# SYNTHESIS
# Mapping for the slow corner at the speed grade's clock, to LVT and RVT
# as in revision 1. SLVT comes in only by timing repair.
export SYNTH_CLOCK_PERIOD = 833
export CONSTRAINTS_FOLDER = constraints/1g2

# OUTLINE
# Revision 2's die of 222.48 x 111.24 um, set in rows, so that the
# speed grade takes the same slot whatever its netlist's area.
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

# CLOCK TREE
# LVT clock gates, like the tree's buffers, which take about 7 ps off
# each gated branch at SS.
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L

# The west port registers on a branch of their own, two RVT buffers from
# the root and four leaves along the edge
export WEST_PORT_STAGES = 2
export WEST_PORT_CELL = BUFx4_ASAP7_75t_R
export WEST_PORT_LEAVES = 4

# TIMING REPAIR
# Setup repair may take SLVT cells, up to a quarter of the cells. The
# west port paths are repaired for hold to a margin of their own.
export SETUP_REPAIR_SLVT = 1
export WEST_PORT_HOLD_MARGIN = 5

# HOLD ECO
# Hold repaired once more on the routed database with extracted wires.
# Routing every net again afterwards moved a scan link's hold at FF by
# 6 ps (release 1.6's first layout), hence 10 ps for all but the west
# ports. A west input with less setup slack than its margin here has its
# hold buffers set again on these wires.
export ECO_HOLD_MARGIN = 10
export WEST_PORT_SETUP_MARGIN = 15

# SPARE CELLS
export SPARE_REACH = 23.0
