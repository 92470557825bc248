# cse top: synthesis, floorplan and placement with OpenROAD-flow-scripts

CSE_TOP_BUILD ?= $(BUILD)/cse
CSE_TOP_CONFIG := flow/cse/config.mk
CSE_TOP_VIEWS ?= $(BUILD)/cse_tile/views
CSE_TOP_COMMON ?= flow/common
CSE_TOP_CORES ?= 4
CSE_TOP_RESULTS = $(CSE_TOP_BUILD)/results/asap7/cse/base

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
CSE_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS gets none of our make variables, and a short TMPDIR, under which ABC does not hang.
cse_top_orfs = env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp $(1) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(CSE_TOP_CONFIG)) \
  WORK_HOME=$(abspath $(CSE_TOP_BUILD)) CSE_TILE_VIEWS=$(abspath $(CSE_TOP_VIEWS)) \
  CSE_VERILOG_FILES='$(abspath $(CSE_TOP_RTL))' CSE_COMMON_DIR=$(abspath $(CSE_TOP_COMMON)) \
  NUM_CORES=$(CSE_TOP_CORES) DONT_USE_CELLS='$(CSE_TOP_DONT_USE)'

# Stage inputs
# The tile's own RTL stays out: its Liberty view stands for it in synthesis.
CSE_TOP_PACKAGES := rtl/cse_pkg.sv rtl/cse_exp_table_pkg.sv
CSE_TOP_TILE_ONLY := rtl/cse_tile.sv rtl/cse_point.sv
CSE_TOP_RTL ?= $(CSE_TOP_PACKAGES) \
  $(filter-out $(CSE_TOP_PACKAGES) $(CSE_TOP_TILE_ONLY),$(sort $(wildcard rtl/*.sv)))
CSE_TOP_TILE_FILES = $(addprefix $(CSE_TOP_VIEWS)/,cse_tile.lef cse_tile_ss.lib cse_tile_tt.lib cse_tile_ff.lib)
CSE_TOP_SYNTH_INPUTS = $(CSE_TOP_RTL) $(CSE_TOP_TILE_FILES) $(CSE_TOP_CONFIG) constraints/cse.sdc \
  flow/cse/synth_post.tcl
CSE_TOP_FLOORPLAN_INPUTS = $(CSE_TOP_CONFIG) $(addprefix flow/cse/,outline.tcl macro_place.tcl pdn.tcl) \
  $(addprefix $(CSE_TOP_COMMON)/,dont_use.tcl scan_swap.tcl)
CSE_TOP_PLACE_INPUTS = flow/cse/place.mk flow/cse/head_registers.tcl flow/cse/post_resize.tcl \
  $(addprefix $(CSE_TOP_COMMON)/,post_global_place.tcl scan_stitch.tcl port_buffers.tcl)

# A stage runs again only when the content of its inputs, or of the stage
# before it, has changed; file dates are not looked at.
# $(1) stage, $(2) input files, $(3) stamp of the stage before, $(4) ORFS targets,
# $(5) the stage's database
define cse_top_stage
	@set -euo pipefail; mkdir -p $(CSE_TOP_BUILD)/stamps; \
	hash=$$( { echo '$(CSE_TOP_DONT_USE) $(4)'; sha256sum $(2); cat $(3) /dev/null; } | sha256sum | cut -d' ' -f1); \
	stamp=$(CSE_TOP_BUILD)/stamps/$(1).sha256; \
	if [ -f $$stamp ] && [ -f $(CSE_TOP_RESULTS)/$(5) ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "cse $(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  $(call cse_top_orfs) $(4); \
	  echo $$hash > $$stamp; \
	fi
endef

.PHONY: cse-synth cse-floorplan cse-place cse-report-place cse-place-image cse-clean

cse-synth: | $(BUILD)
	$(call cse_top_stage,synth,$(CSE_TOP_SYNTH_INPUTS),,do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)

cse-floorplan: cse-synth
	$(call cse_top_stage,floorplan,$(CSE_TOP_FLOORPLAN_INPUTS),$(CSE_TOP_BUILD)/stamps/synth.sha256,do-floorplan,2_floorplan.odb)

cse-place: cse-floorplan
	$(call cse_top_stage,place,$(CSE_TOP_PLACE_INPUTS),$(CSE_TOP_BUILD)/stamps/floorplan.sha256,do-place,3_place.odb)

# Slack, named paths, channels and strip utilization, in each mode
cse-report-place: cse-place
	@set -euo pipefail; for mode in func shift; do \
	  $(call cse_top_orfs,CSE_MODE=$$mode) run RUN_SCRIPT=$(abspath flow/cse/report_place.tcl) \
	    RUN_LOG_NAME_STEM=cse_place_$$mode; \
	done

# Placement picture, rendered offscreen
cse-place-image: cse-place
	cd $(CSE_TOP_BUILD) && QT_QPA_PLATFORM=offscreen CSE_PLACE_ODB=$(abspath $(CSE_TOP_RESULTS))/3_place.odb \
	  CSE_PLACE_IMAGE=$(abspath $(CSE_TOP_BUILD))/cse_place.png \
	  openroad -gui -no_splash -exit $(abspath flow/cse/place_image.tcl) < /dev/null

cse-clean:
	rm -rf $(CSE_TOP_BUILD)
