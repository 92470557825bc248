# Hand-off views of the block and its tile, from the routed databases of record

HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_JOBS ?= 2
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_STAMPS = $(HANDOFF_WORK)/stamps
HANDOFF_STAGE := flow/common/stage.sh
HANDOFF_SESSION := scripts/handoff_session.sh
HANDOFF_LEVELS := cse_tile cse
HANDOFF_CORNERS := ss tt ff

# Routed databases
# make handoff reads these files and never builds them, so a missing one stops it.
HANDOFF_RESULTS_cse_tile ?= $(BUILD)/cse_tile/results/asap7/cse_tile/base
HANDOFF_RESULTS_cse ?= $(BUILD)/cse/results/asap7/cse/base
HANDOFF_FINAL_STAMP_cse_tile ?= $(BUILD)/cse_tile/stamps/final.sha256
HANDOFF_FINAL_STAMP_cse ?= $(BUILD)/cse/stamps/final.sha256
HANDOFF_TILE_VIEW_DATES ?= $(BUILD)/cse/tile_views/views.txt
handoff_database = $(HANDOFF_RESULTS_$(1))/6_final.$(2)

HANDOFF_SDC_cse_tile := constraints/cse_tile.sdc
HANDOFF_SDC_cse := constraints/cse.sdc
HANDOFF_DERATE_cse_tile := flow/cse_tile/derate_views.tcl flow/cse_tile/derate_views.py
HANDOFF_DERATE_cse := flow/cse/derate_views.tcl flow/cse_tile/derate_views.py

# Library lists of the flow
# Both levels load the same Vt flavours, so the tile's configuration gives the lists for both.
# The lists are read once, with the spaces in each value turned into commas.
HANDOFF_FLOW_NAMES := SLOW_LIB_FILES FAST_LIB_FILES WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES \
  PLATFORM_DIR RCX_RULES
handoff_comma := ,
handoff_flow_print = $(shell env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/cse_tile/config.mk) WORK_HOME=$(abspath $(HANDOFF_WORK))/orfs \
  $(addprefix print-,$(HANDOFF_FLOW_NAMES)) 2> /dev/null | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1=\2/p' | tr ' ' ',')
handoff_flow_all = $(or $(handoff_flow_cache),$(eval handoff_flow_cache := $(handoff_flow_print))$(handoff_flow_cache))
handoff_flow = $(subst $(handoff_comma), ,$(patsubst $(1)=%,%,$(filter $(1)=%,$(handoff_flow_all))))

# One OpenROAD session of a level, with its database and parasitics under RESULTS_DIR
# $(1) level, $(2) output, $(3) log name, $(4) settings, $(5) script
handoff_openroad = $(HANDOFF_SESSION) $(2) $(HANDOFF_WORK)/logs/$(3).log \
  env -u SIGNOFF_MODE $(foreach name,$(HANDOFF_FLOW_NAMES),$(name)='$(call handoff_flow,$(name))') \
  RESULTS_DIR=$(abspath $(HANDOFF_WORK))/$(1)/results $(4) \
  openroad -no_splash -no_init -threads 1 -exit $(5)

# $(1) stamp, $(2) output, $(3) source
handoff_copy = $(HANDOFF_STAGE) $(HANDOFF_STAMPS)/$(1).sha256 $(2) -- $(3) -- \
  bash -c 'mkdir -p "$$(dirname "$$2")" && cp "$$1" "$$2.partial" && mv "$$2.partial" "$$2"' copy $(3) $(2)

.PHONY: handoff handoff-files handoff-databases handoff-model handoff-accuracy handoff-accuracy-bad-case

handoff: | $(BUILD)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files
	$(PYTHON) scripts/handoff_manifest.py --output $(HANDOFF_OUT) \
	  --level cse_tile $(call handoff_database,cse_tile,odb) $(HANDOFF_FINAL_STAMP_cse_tile) \
	  --level cse $(call handoff_database,cse,odb) $(HANDOFF_FINAL_STAMP_cse) \
	  --tile-view-dates $(HANDOFF_TILE_VIEW_DATES)

handoff-files: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level)) handoff-model

handoff-databases:
	@for file in $(foreach level,$(HANDOFF_LEVELS),$(foreach kind,odb gds v,$(call handoff_database,$(level),$(kind))) \
	    $(HANDOFF_FINAL_STAMP_$(level))); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing. The hand-off reads the routed databases of record and never builds them, so run the level's final stage first." >&2; exit 1; }; \
	done
	@$(foreach name,$(HANDOFF_FLOW_NAMES),$(if $(call handoff_flow,$(name)),,\
	  $(error handoff: $(name) could not be read from the flow in $(FLOW_HOME))))

# Pin order and the reference model
handoff-model: handoff-databases
	@$(call handoff_copy,pin_order,$(HANDOFF_OUT)/cse/cse_pin_order.csv,doc/cse_pin_order.csv)
	@$(call handoff_copy,model,$(HANDOFF_OUT)/model/cse_model.py,model/cse_model.py)
	@$(call handoff_copy,table,$(HANDOFF_OUT)/model/exp_table.py,model/exp_table.py)

# Stages of one level
# $(1) level
define handoff_level
.PHONY: handoff-$(1) handoff-$(1)-spef handoff-$(1)-sdc handoff-$(1)-settings $(foreach corner,$(HANDOFF_CORNERS),handoff-$(1)-view-$(corner) handoff-$(1)-lib-$(corner))

handoff-$(1): handoff-$(1)-spef handoff-$(1)-sdc $(foreach corner,$(HANDOFF_CORNERS),handoff-$(1)-lib-$(corner))
	@$$(call handoff_copy,$(1)_gds,$(HANDOFF_OUT)/$(1)/$(1).gds,$(call handoff_database,$(1),gds))
	@$$(call handoff_copy,$(1)_netlist,$(HANDOFF_OUT)/$(1)/$(1).v,$(call handoff_database,$(1),v))

# Parasitics
# The extraction rules hold one process corner, so the three corners get the same file, as in sign-off.
handoff-$(1)-spef: handoff-databases
	@$(HANDOFF_STAGE) $(HANDOFF_STAMPS)/$(1)_spef.sha256 $(HANDOFF_OUT)/$(1)/$(1)_ss.spef \
	  -- $(call handoff_database,$(1),odb) scripts/handoff_spef.tcl \
	  -- $$(call handoff_openroad,$(1),$(HANDOFF_OUT)/$(1)/$(1)_ss.spef,$(1)_spef, \
	     HANDOFF_ODB=$(abspath $(call handoff_database,$(1),odb)) HANDOFF_SPEF=$(abspath $(HANDOFF_OUT))/$(1)/$(1)_ss.spef \
	     HANDOFF_RCX_RULES=$$(call handoff_flow,RCX_RULES),$(abspath scripts/handoff_spef.tcl))
	@$$(call handoff_copy,$(1)_spef_tt,$(HANDOFF_OUT)/$(1)/$(1)_tt.spef,$(HANDOFF_OUT)/$(1)/$(1)_ss.spef)
	@$$(call handoff_copy,$(1)_spef_ff,$(HANDOFF_OUT)/$(1)/$(1)_ff.spef,$(HANDOFF_OUT)/$(1)/$(1)_ss.spef)
	@mkdir -p $(HANDOFF_WORK)/$(1)/results
	@ln -sfn $(abspath $(call handoff_database,$(1),odb)) $(HANDOFF_WORK)/$(1)/results/6_final.odb
	@ln -sfn $(abspath $(HANDOFF_OUT))/$(1)/$(1)_ss.spef $(HANDOFF_WORK)/$(1)/results/6_final.spef

# Settings of the view sessions
# They go into a file that is rewritten only when they change, so that the stamps see them.
handoff-$(1)-settings:
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@echo '$(HANDOFF_SETTINGS_$(1))' > $(HANDOFF_WORK)/$(1)/settings.txt.new
	@cmp -s $(HANDOFF_WORK)/$(1)/settings.txt.new $(HANDOFF_WORK)/$(1)/settings.txt \
	  && rm $(HANDOFF_WORK)/$(1)/settings.txt.new || mv $(HANDOFF_WORK)/$(1)/settings.txt.new $(HANDOFF_WORK)/$(1)/settings.txt

# Constraints by mode
handoff-$(1)-sdc: handoff-databases
	@$(HANDOFF_STAGE) $(HANDOFF_STAMPS)/$(1)_sdc.sha256 $(HANDOFF_OUT)/$(1)/$(1).func.sdc \
	  -- signoff/$(1).toml $(sort $(wildcard constraints/*.sdc)) scripts/handoff_sdc.py \
	  -- $(PYTHON) scripts/handoff_sdc.py --config signoff/$(1).toml --level $(1) --output $(HANDOFF_OUT)/$(1)
endef

# Timing views of one level and corner, the plain one and then the derated one
# $(1) level, $(2) corner, $(3) targets before, $(4) files that they make
define handoff_corner
handoff-$(1)-view-$(2): handoff-$(1)-spef handoff-$(1)-settings $(3)
	@$(HANDOFF_STAGE) $(HANDOFF_STAMPS)/$(1)_view_$(2).sha256 $(HANDOFF_WORK)/$(1)/views/$(1)_$(2).lib \
	  -- $(call handoff_database,$(1),odb) $(HANDOFF_OUT)/$(1)/$(1)_ss.spef $(HANDOFF_SDC_$(1)) \
	     $(HANDOFF_WORK)/$(1)/settings.txt flow/$(1)/write_views.tcl $(4) \
	  -- $$(call handoff_openroad,$(1),$(HANDOFF_WORK)/$(1)/views/$(1)_$(2).lib,$(1)_view_$(2), \
	     VIEW_CORNER=$(2) $(HANDOFF_SETTINGS_$(1)),$(abspath flow/$(1)/write_views.tcl))

handoff-$(1)-lib-$(2): handoff-$(1)-view-$(2)
	@$(HANDOFF_STAGE) $(HANDOFF_STAMPS)/$(1)_derated_$(2).sha256 $(HANDOFF_WORK)/$(1)/derated/$(1)_$(2).lib \
	  -- $(call handoff_database,$(1),odb) $(HANDOFF_OUT)/$(1)/$(1)_ss.spef $(HANDOFF_SDC_$(1)) \
	     $(HANDOFF_WORK)/$(1)/settings.txt $(HANDOFF_WORK)/$(1)/views/$(1)_$(2).lib $(HANDOFF_DERATE_$(1)) $(4) \
	  -- $$(call handoff_openroad,$(1),$(HANDOFF_WORK)/$(1)/derated/$(1)_$(2).lib,$(1)_derated_$(2), \
	     VIEW_CORNER=$(2) $(HANDOFF_SETTINGS_$(1)),$(abspath $(firstword $(HANDOFF_DERATE_$(1)))))
	@$$(call handoff_copy,$(1)_lib_$(2),$(HANDOFF_OUT)/$(1)/$(1)_$(2).lib,$(HANDOFF_WORK)/$(1)/derated/$(1)_$(2).lib)
	@$(if $(filter ss,$(2)),$$(call handoff_copy,$(1)_lef,$(HANDOFF_OUT)/$(1)/$(1).lef,$(HANDOFF_WORK)/$(1)/derated/$(1).lef))
endef

HANDOFF_SETTINGS_cse_tile = VIEW_SOURCE=6_final CSE_TILE_SDC=$(abspath $(HANDOFF_SDC_cse_tile)) \
  CSE_TILE_VIEWS=$(abspath $(HANDOFF_WORK))/cse_tile/views CSE_TILE_VIEWS_DERATED=$(abspath $(HANDOFF_WORK))/cse_tile/derated

# The block is timed on the tile views of this hand-off, whose check arcs carry the derates.
HANDOFF_SETTINGS_cse = CSE_MODE=func CSE_SDC=$(abspath $(HANDOFF_SDC_cse)) CSE_TILE_VIEWS=$(abspath $(HANDOFF_OUT))/cse_tile \
  CSE_VIEWS=$(abspath $(HANDOFF_WORK))/cse/views CSE_VIEWS_DERATED=$(abspath $(HANDOFF_WORK))/cse/derated

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_corner,cse_tile,$(corner),,)) \
  $(eval $(call handoff_corner,cse,$(corner),handoff-cse_tile-lib-$(corner),$(HANDOFF_OUT)/cse_tile/cse_tile_$(corner).lib)))

# Accuracy of the hand-off views
# The block's view is compared with flat timing of both netlists at every port of cse, and the
# tile's view with the same flat timing on every neighbour and feedthrough path of the eight
# positions, at SS setup and FF hold in both modes. The bars are the specification's.
HANDOFF_ACCURACY = $(HANDOFF_WORK)/accuracy
HANDOFF_ACCURACY_JOBS ?= 3
HANDOFF_ACCURACY_SESSIONS := ss_func ss_shift ff_func ff_shift
HANDOFF_ACCURACY_BAD_CASE := tests/cases/handoff_accuracy_early_hold.tcl
STA ?= sta

handoff_ram_libraries = $(foreach ram,fakeram_256x64 fakeram7_64x256,$(call handoff_flow,PLATFORM_DIR)/lib/NLDM/$(ram).lib)
handoff_corner_libraries = $(call handoff_flow,$(if $(filter ss,$(1)),WC,BC)_NLDM_LIB_FILES) $(handoff_ram_libraries)
handoff_block_file = $(HANDOFF_ACCURACY)/block/$(1)_$(2).txt
handoff_tile_file = $(HANDOFF_ACCURACY)/tile/$(1)/$(2).txt

# $(1) run, $(2) session, $(3) result, $(4) extra Tcl
define handoff_accuracy_session
	@rm -f $(3)
	@mkdir -p $(dir $(3))
	@echo "handoff accuracy block $(1) $(2): $(3:.txt=.log)"
	@ACCURACY_RUN=$(1) ACCURACY_CORNER=$(call flat_corner,$(2)) ACCURACY_MODE=$(call flat_mode,$(2)) \
	  ACCURACY_RESULT=$(abspath $(3)) ACCURACY_EXTRA='$(4)' \
	  ACCURACY_LIBERTY='$(call handoff_corner_libraries,$(call flat_corner,$(2)))' \
	  ACCURACY_SDC=$(HANDOFF_OUT)/cse/cse.$(call flat_mode,$(2)).sdc \
	  ACCURACY_TOP_NETLIST=$(HANDOFF_OUT)/cse/cse.v ACCURACY_TOP_SPEF=$(HANDOFF_OUT)/cse/cse_$(call flat_corner,$(2)).spef \
	  ACCURACY_TILE_NETLIST=$(HANDOFF_OUT)/cse_tile/cse_tile.v \
	  ACCURACY_TILE_SPEF=$(HANDOFF_OUT)/cse_tile/cse_tile_$(call flat_corner,$(2)).spef \
	  ACCURACY_VIEW=$(HANDOFF_OUT)/cse/cse_$(call flat_corner,$(2)).lib \
	  timeout 3600 $(STA) -no_init -no_splash -exit scripts/handoff_accuracy.tcl > $(3:.txt=.log) 2>&1 \
	  || { tail -n 5 $(3:.txt=.log); echo "handoff accuracy block $(1) $(2): sta stopped, see $(3:.txt=.log)"; exit 1; }
endef

# Sessions of one corner and mode
# The tile's sessions are those of make model-accuracy, pointed at the hand-off's netlists,
# parasitics and tile view. Like that check, they read the checkout's cse.sdc.
# $(1) session, $(2) corner, $(3) mode
define handoff_accuracy_sessions
$(call handoff_block_file,flat,$(1)): scripts/handoff_accuracy.tcl $(HANDOFF_OUT)/cse/cse.v $(HANDOFF_OUT)/cse/cse_$(2).spef \
    $(HANDOFF_OUT)/cse_tile/cse_tile.v $(HANDOFF_OUT)/cse_tile/cse_tile_$(2).spef $(HANDOFF_OUT)/cse/cse.$(3).sdc \
    $(HANDOFF_OUT)/cse/constraints/cse.sdc
	$$(call handoff_accuracy_session,flat,$(1),$$@,)

$(call handoff_block_file,view,$(1)): scripts/handoff_accuracy.tcl $(HANDOFF_OUT)/cse/cse_$(2).lib
	$$(call handoff_accuracy_session,view,$(1),$$@,)

$(call handoff_tile_file,flat,$(1)) $(call handoff_tile_file,view,$(1)): FLAT_TOP_NETLIST = $(HANDOFF_OUT)/cse/cse.v
$(call handoff_tile_file,flat,$(1)) $(call handoff_tile_file,view,$(1)): FLAT_TOP_SPEF = $(HANDOFF_OUT)/cse/cse_$(2).spef
$(call handoff_tile_file,flat,$(1)) $(call handoff_tile_file,view,$(1)): FLAT_TILE_NETLIST = $(HANDOFF_OUT)/cse_tile/cse_tile.v
$(call handoff_tile_file,flat,$(1)) $(call handoff_tile_file,view,$(1)): FLAT_TILE_SPEF = $(HANDOFF_OUT)/cse_tile/cse_tile_$(2).spef
$(call handoff_tile_file,flat,$(1)) $(call handoff_tile_file,view,$(1)): FLAT_TILE_VIEWS = $(HANDOFF_OUT)/cse_tile

$(call handoff_tile_file,flat,$(1)): scripts/flat_timing.tcl constraints/cse.sdc $(HANDOFF_OUT)/cse/cse.v \
    $(HANDOFF_OUT)/cse/cse_$(2).spef $(HANDOFF_OUT)/cse_tile/cse_tile.v $(HANDOFF_OUT)/cse_tile/cse_tile_$(2).spef
	$$(call flat_session,$(1),$$@,)

$(call handoff_tile_file,view,$(1)): scripts/model_accuracy.tcl constraints/cse.sdc $(HANDOFF_OUT)/cse/cse.v \
    $(HANDOFF_OUT)/cse/cse_$(2).spef $(HANDOFF_OUT)/cse_tile/cse_tile_$(2).lib
	$$(call model_session,$(1),$$@,)
endef

$(foreach session,$(HANDOFF_ACCURACY_SESSIONS), \
  $(eval $(call handoff_accuracy_sessions,$(session),$(call flat_corner,$(session)),$(call flat_mode,$(session)))))

handoff_accuracy_files = $(foreach session,$(HANDOFF_ACCURACY_SESSIONS), \
  $(foreach run,flat view,$(call handoff_block_file,$(run),$(session)) $(call handoff_tile_file,$(run),$(session))))
handoff_accuracy_pairs = $(foreach session,$(HANDOFF_ACCURACY_SESSIONS), \
  --block $(call handoff_block_file,flat,$(session)) $(call handoff_block_file,view,$(session)) \
  --tile $(call handoff_tile_file,flat,$(session)) $(call handoff_tile_file,view,$(session)))

.PHONY: handoff-accuracy-views

# The hand-off is built first. handoff-accuracy-views judges the views already in HANDOFF_OUT,
# which is also how a delivered hand-off folder is checked again.
handoff-accuracy: handoff
	@$(MAKE) --no-print-directory handoff-accuracy-views

# A session that stops leaves no figures, which the judgement then reports as a failure.
handoff-accuracy-views: | $(BUILD)
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j $(HANDOFF_ACCURACY_JOBS) $(handoff_accuracy_files) || true; \
	  echo "handoff accuracy: sessions took $$(( $$(date +%s) - start )) s at $(HANDOFF_ACCURACY_JOBS) jobs"
	@$(PYTHON) scripts/handoff_accuracy.py $(handoff_accuracy_pairs) > $(HANDOFF_ACCURACY)/report.txt; \
	  status=$$?; cat $(HANDOFF_ACCURACY)/report.txt; exit $$status

# Bad case
# The block view's hold check on s_axis_tvalid is made 20 ps short. That one port then moves by
# 20 ps and must fail the FF hold bar, whatever the other ports do.
$(HANDOFF_ACCURACY)/bad_case/view_ff_func.txt: scripts/handoff_accuracy.tcl $(HANDOFF_OUT)/cse/cse_ff.lib \
    $(HANDOFF_ACCURACY_BAD_CASE)
	$(call handoff_accuracy_session,view,ff_func,$@,$(abspath $(HANDOFF_ACCURACY_BAD_CASE)))

handoff-accuracy-bad-case: | $(BUILD)
	@$(MAKE) --no-print-directory -k -j 2 $(call handoff_block_file,flat,ff_func) \
	  $(HANDOFF_ACCURACY)/bad_case/view_ff_func.txt || true
	@if $(PYTHON) scripts/handoff_accuracy.py --block $(call handoff_block_file,flat,ff_func) \
	    $(HANDOFF_ACCURACY)/bad_case/view_ff_func.txt > $(HANDOFF_ACCURACY)/bad_case.log 2>&1; then \
	  cat $(HANDOFF_ACCURACY)/bad_case.log; echo "FAIL  hand-off accuracy passed its bad case"; exit 1; \
	fi
	@cat $(HANDOFF_ACCURACY)/bad_case.log
	@grep -q "^HANDOFF ACCURACY FAIL " $(HANDOFF_ACCURACY)/bad_case.log
	@grep -Eq "^FAIL  block ff hold func: s_axis_tvalid optimistic \+(1[5-9]|2[0-5])\.[0-9]+ ps " \
	  $(HANDOFF_ACCURACY)/bad_case.log || { echo "FAIL  the bad case did not fail on s_axis_tvalid at FF hold"; exit 1; }
	@echo "PASS  hand-off accuracy failed its bad case on s_axis_tvalid at FF hold"
