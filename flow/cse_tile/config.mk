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

# Floorplan
# Full-scan synthesis gives 4,634 um2 of cells (4,391 um2 before the scan swap), so 58%
# utilization needs 7,989 um2 of core. The outline keeps the width 28 um over the height, which
# makes two rows of four tiles with 10 um channels above the 55 um strip about twice as wide as
# tall. With the width on 0.432 um (sites and M5 tracks) and the height on whole rows, the die is
# 106.704 x 78.57 um and its core, 1.08 um inside and clear of the edge pins, 104.544 x 76.41 um.
export DIE_AREA = 0 0 106.704 78.57
export CORE_AREA = 1.08 1.08 105.624 77.49
export PRE_FLOORPLAN_TCL = $(CSE_COMMON_FLOW)/dont_use.tcl
export FOOTPRINT_TCL = $(CSE_TILE_FLOW)/pins.tcl
export PDN_TCL = $(CSE_TILE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(CSE_COMMON_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# The hook after global placement stitches the scan chains, builds the scan enable tree and then
# buffers the ports, so the flow's own port buffering is off.
export PLACE_DENSITY_LB_ADDON = 0.15
export DONT_BUFFER_PORTS = 1
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(CSE_COMMON_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(CSE_COMMON_FLOW)/global_connect.tcl

# Clock tree and repair
# Timing repair waits for the hook after the tree, which reads the SDC again so that the port
# budgets count from the built tree's mean arrival.
export PRE_CTS_TCL = $(CSE_TILE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CSE_TILE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Abstract
export ABSTRACT_SOURCE = 3_place
