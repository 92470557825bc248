# cse top on ASAP7, OpenROAD-flow-scripts configuration

export DESIGN_NAME = cse
export DESIGN_NICKNAME = cse
export PLATFORM = asap7

CSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CSE_FLOW_DIR = $(CSE_ROOT)/flow/cse
export CSE_COMMON_DIR ?= $(CSE_ROOT)/flow/common
export CSE_SDC = $(CSE_ROOT)/constraints/cse.sdc

# Tile abstract and SRAM views
CSE_TILE_VIEWS ?= $(CSE_ROOT)/build/cse_tile/views_derated
export CSE_TILE_LEF = $(CSE_TILE_VIEWS)/cse_tile.lef
ifeq ($(wildcard $(CSE_TILE_LEF)),)
  $(error $(CSE_TILE_LEF) is missing: build the tile's views first)
endif
CSE_RAMS = fakeram_256x64 fakeram7_64x256
CSE_RAM_LIBS = $(foreach ram,$(CSE_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

export ADDITIONAL_LEFS = $(CSE_TILE_LEF) $(foreach ram,$(CSE_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(CSE_TILE_VIEWS)/cse_tile_ss.lib $(CSE_RAM_LIBS)

# Corners: synthesis maps at SS, repair sees SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CSE_TILE_VIEWS)/cse_tile_ss.lib $(CSE_RAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CSE_TILE_VIEWS)/cse_tile_ff.lib $(CSE_RAM_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# The tile's own RTL stays out: its Liberty view stands for it.
CSE_PACKAGES = $(addprefix $(CSE_ROOT)/rtl/,cse_pkg.sv cse_exp_table_pkg.sv)
CSE_TILE_RTL = $(addprefix $(CSE_ROOT)/rtl/,cse_tile.sv cse_point.sv)
CSE_VERILOG_FILES ?= $(CSE_PACKAGES) \
  $(filter-out $(CSE_PACKAGES) $(CSE_TILE_RTL),$(sort $(wildcard $(CSE_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(CSE_VERILOG_FILES)
export SDC_FILE = $(CSE_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = cse_tile

# Every module keeps its own level, so the strip's cells carry their unit's name
# (u_feeder/..., u_replay/...) for placement and reports.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) gives slow carry chains on ASAP7, so
# adders are left to Yosys's own mapping and ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(CSE_FLOW_DIR)/synth_post.tcl

# Floorplan
export DIE_AREA := $(shell tclsh $(CSE_FLOW_DIR)/outline.tcl $(CSE_TILE_LEF) die)
export CORE_AREA := $(shell tclsh $(CSE_FLOW_DIR)/outline.tcl $(CSE_TILE_LEF) core)
export PRE_FLOORPLAN_TCL = $(CSE_COMMON_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(CSE_COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CSE_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(CSE_FLOW_DIR)/pdn.tcl

# Timing repair, from the floorplan on
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Routing: signals on M2 to M7, M8 and M9 carry supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Settings of the later stages are kept apart, so that a change there reruns
# that stage and the ones after it alone.
include $(CSE_FLOW_DIR)/place.mk
include $(CSE_FLOW_DIR)/cts.mk
include $(CSE_FLOW_DIR)/route.mk

# Final report
export PRE_FINAL_REPORT_TCL = $(CSE_FLOW_DIR)/layer_rc.tcl
