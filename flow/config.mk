PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = romblon
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang

# Only trial runs pass a width. The sign-off netlist takes the top's own
# default.
ifneq ($(MANTISSA_WIDTH),)
export VERILOG_TOP_PARAMS = MANTISSA_WIDTH $(MANTISSA_WIDTH)
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/romblon_func.sdc

# MACROS
RAMS = fakeram7_256x34 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# SYNTHESIS
# Mapping is for the slow corner and a 1 ns clock. The stock adder map
# (full and half adder cells) is left out, because its ripple adders are
# slow for wide multipliers at this clock. With SLVT offered, the delay
# mapping put 45% of the cells in SLVT against a cap of 25%, so synthesis
# maps to LVT and RVT alone. LVT comes first and gives the flops.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Every module keeps its own level, so that instance paths name the unit.
# Constants and unread outputs still cross the module edges, which takes
# out about 480 constant carry-save register bits that flat synthesis
# would also have removed.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER = 1

# FLOORPLAN
# Keep-out around each macro, in which no row is left.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT AND ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
