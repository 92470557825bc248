# cse_tile through OpenROAD-flow-scripts, one stage at a time under content stamps

CSE_TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

CSE_TILE_BUILD := $(CSE_TILE_ROOT)/build/cse_tile
CSE_TILE_RESULTS := $(CSE_TILE_BUILD)/results/asap7/cse_tile/base
CSE_TILE_STAMPS := $(CSE_TILE_BUILD)/stamps
CSE_TILE_VIEWS := $(CSE_TILE_BUILD)/views
CSE_TILE_REPORT := $(CSE_TILE_BUILD)/reports/place_summary.txt

CSE_TILE_FLOW := $(CSE_TILE_ROOT)/flow/cse_tile
CSE_TILE_COMMON := $(CSE_TILE_ROOT)/flow/common
CSE_TILE_STAGE := $(CSE_TILE_COMMON)/stage.sh

# Stage inputs
CSE_TILE_RTL := $(addprefix $(CSE_TILE_ROOT)/rtl/,cse_pkg.sv cse_exp_table_pkg.sv \
                  cse_clock_gate.sv cse_point.sv cse_tile.sv)
CSE_TILE_SDC := $(CSE_TILE_ROOT)/constraints/cse_tile.sdc
CSE_TILE_SETTINGS := $(CSE_TILE_FLOW)/config.mk $(CSE_TILE_ROOT)/mk/cse_tile.mk
CSE_TILE_FLOORPLAN_SCRIPTS := $(CSE_TILE_FLOW)/pins.tcl $(CSE_TILE_FLOW)/pdn.tcl \
                               $(CSE_TILE_COMMON)/scan_swap.tcl $(CSE_TILE_COMMON)/dont_use.tcl

# Cells kept from the flow
# The platform bars its smallest cells, the scan flops and the clock gates. DFFHQx4 has no scan
# twin, RVT is loaded only for the clock gate cell, and synthesis maps without SLVT, so that SLVT
# comes only from timing repair on the paths that need it (at most 25% of the cells).
CSE_TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
CSE_TILE_SYNTH_DONT_USE := $(CSE_TILE_DONT_USE) *_ASAP7_75t_SL

# ORFS runs from the checkout's root with a short TMPDIR, under which Yosys's ABC does not hang
cse_tile_orfs = env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp $(2) $(MAKE) --no-print-directory \
    -C $(CSE_TILE_ROOT) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CSE_TILE_FLOW)/config.mk \
    WORK_HOME=$(CSE_TILE_BUILD) DONT_USE_CELLS='$(1)'

.PHONY: cse_tile-synth cse_tile-floorplan cse_tile-gplace cse_tile-place cse_tile-report \
        cse_tile-views cse_tile-cts cse_tile-ci

cse_tile-synth:
	@mkdir -p $(CSE_TILE_BUILD)
	$(CSE_TILE_STAGE) $(CSE_TILE_STAMPS)/synth.sha256 $(CSE_TILE_RESULTS)/1_synth.odb \
	    -- $(CSE_TILE_RTL) $(CSE_TILE_SDC) $(CSE_TILE_SETTINGS) \
	    -- bash -c 'rm -f $(CSE_TILE_RESULTS)/clock_period.txt && exec "$$@"' synth \
	    $(call cse_tile_orfs,$(CSE_TILE_SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys do-1_synth

cse_tile-floorplan: cse_tile-synth
	$(CSE_TILE_STAGE) $(CSE_TILE_STAMPS)/floorplan.sha256 $(CSE_TILE_RESULTS)/2_floorplan.odb \
	    -- $(CSE_TILE_STAMPS)/synth.sha256 $(CSE_TILE_SETTINGS) $(CSE_TILE_FLOORPLAN_SCRIPTS) \
	    -- $(call cse_tile_orfs,$(CSE_TILE_DONT_USE)) do-floorplan

# Global placement, scan stitching and port buffers
cse_tile-gplace: cse_tile-floorplan
	$(CSE_TILE_STAGE) $(CSE_TILE_STAMPS)/gplace.sha256 $(CSE_TILE_RESULTS)/3_3_place_gp.odb \
	    -- $(CSE_TILE_STAMPS)/floorplan.sha256 $(CSE_TILE_SETTINGS) $(addprefix $(CSE_TILE_COMMON)/,post_global_place.tcl scan_stitch.tcl port_buffers.tcl) \
	    -- $(call cse_tile_orfs,$(CSE_TILE_DONT_USE)) \
	       do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
cse_tile-place: cse_tile-gplace
	$(CSE_TILE_STAGE) $(CSE_TILE_STAMPS)/place.sha256 $(CSE_TILE_RESULTS)/3_place.odb \
	    -- $(CSE_TILE_STAMPS)/gplace.sha256 $(CSE_TILE_SETTINGS) $(CSE_TILE_COMMON)/global_connect.tcl \
	    -- $(call cse_tile_orfs,$(CSE_TILE_DONT_USE)) \
	       do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cse_tile-report: cse_tile-place
	$(CSE_TILE_STAGE) $(CSE_TILE_STAMPS)/report.sha256 $(CSE_TILE_REPORT) \
	    -- $(CSE_TILE_STAMPS)/place.sha256 $(CSE_TILE_SDC) $(CSE_TILE_FLOW)/report_place.tcl \
	    -- $(call cse_tile_orfs,$(CSE_TILE_DONT_USE),CSE_TILE_REPORT=$(CSE_TILE_REPORT)) \
	       run RUN_SCRIPT=$(CSE_TILE_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Abstract and timing views, each corner in a session of its own
cse_tile-views: $(addprefix cse_tile-view-,ss tt ff)

cse_tile-view-%: cse_tile-place
	$(CSE_TILE_STAGE) $(CSE_TILE_STAMPS)/view_$*.sha256 $(CSE_TILE_VIEWS)/cse_tile_$*.lib \
	    -- $(CSE_TILE_STAMPS)/place.sha256 $(CSE_TILE_SDC) $(CSE_TILE_FLOW)/write_views.tcl \
	    -- $(call cse_tile_orfs,$(CSE_TILE_DONT_USE),VIEW_CORNER=$* CSE_TILE_VIEWS=$(CSE_TILE_VIEWS)) \
	       run RUN_SCRIPT=$(CSE_TILE_FLOW)/write_views.tcl RUN_LOG_NAME_STEM=views_$*

# Clock tree, then timing repair against the built tree
cse_tile-cts: cse_tile-place
	$(CSE_TILE_STAGE) $(CSE_TILE_STAMPS)/cts.sha256 $(CSE_TILE_RESULTS)/4_cts.odb \
	    -- $(CSE_TILE_STAMPS)/place.sha256 $(CSE_TILE_SETTINGS) $(CSE_TILE_SDC) \
	       $(CSE_TILE_FLOW)/pre_cts.tcl $(CSE_TILE_FLOW)/post_cts.tcl \
	    -- $(call cse_tile_orfs,$(CSE_TILE_DONT_USE)) do-cts

# Through global placement, then the checks that every landing must pass
cse_tile-ci: cse_tile-gplace
	$(call cse_tile_orfs,$(CSE_TILE_DONT_USE),CHECK_ODB=$(CSE_TILE_RESULTS)/3_3_place_gp.odb \
	    CHECK_SDC=$(CSE_TILE_SDC)) \
	    run RUN_SCRIPT=$(CSE_TILE_COMMON)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
