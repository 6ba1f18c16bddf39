# OpenROAD-flow-scripts configuration of the warp engine

export DESIGN_NAME = warp_engine
export PLATFORM = asap7

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/synth.sdc

# Tile cache SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis at the slow corner
export CORNER = WC
export NUM_CORES = 4

# LVT comes first, so flops, buffers and ties are LVT. SLVT stays available
# to ABC for the deepest paths, and RVT holds the clock gate of the wrapper.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) gives slow arithmetic on ASAP7 at this
# size. With no adder map and no ABC pass inside Yosys's synth, the adders
# reach the flow's own ABC pass as plain logic and are mapped once, for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
