# ORFS settings of cse_tile on ASAP7
CSE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export CSE_ROOT := $(CSE_ROOT)
export CSE_TILE_FLOW := $(CSE_ROOT)/flow/cse_tile
export CSE_COMMON_FLOW := $(CSE_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = cse_tile
export DESIGN_NICKNAME = cse_tile
export NUM_CORES = 8

# Sources
export VERILOG_FILES = $(addprefix $(CSE_ROOT)/rtl/,cse_pkg.sv cse_exp_table_pkg.sv \
                         cse_clock_gate.sv cse_point.sv cse_tile.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CSE_ROOT)/constraints/cse_tile.sdc

# The flow unsets SDC_FILE after synthesis, and the clock tree hook reads the SDC again
export CSE_TILE_SDC = $(CSE_ROOT)/constraints/cse_tile.sdc

# Libraries and corners
# LVT comes first, so flops, ties and clock buffers are LVT. RVT is loaded for the clock gate
# cell that cse_clock_gate instantiates. DONT_USE_CELLS is given on make's command line, because
# the platform sets it with '=' after this file.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
# The stock adder map (FAx1, HAxp5) gives slow carry chains on ASAP7, so adders are left to
# Yosys's own mapping and ABC.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Later stages
# Each stage's settings sit in a file of their own, so that a change there reruns that stage and
# the ones after it, but not synthesis.
include $(CSE_TILE_FLOW)/floorplan.mk
include $(CSE_TILE_FLOW)/place.mk
include $(CSE_TILE_FLOW)/cts.mk
include $(CSE_TILE_FLOW)/route.mk
