# Metal-only ECO rounds: the rehearsal change on both levels
# Runs at commit 5543625 on release 1.2's databases. The Makefile no longer includes this file.
# Each level starts from its signed-off routed database in build/ and works in a build folder of
# its own, so the released databases are only read.

ECO_BUILD ?= $(BUILD)/rehearsal
ECO_TILE_BUILD = $(ECO_BUILD)/cse_tile
ECO_TOP_BUILD = $(ECO_BUILD)/cse
ECO_TILE_RESULTS = $(ECO_TILE_BUILD)/results/asap7/cse_tile/base
ECO_TOP_RESULTS = $(ECO_TOP_BUILD)/results/asap7/cse/base
ECO_TILE_START ?= $(CSE_TILE_RESULTS)/6_final
ECO_TOP_START ?= $(CSE_TOP_RESULTS)/6_final
ECO_TIMES = $(ECO_BUILD)/times.txt

ECO_TILE_PATCH := eco/rehearsal/cse_tile.patch
ECO_TOP_PATCH := eco/rehearsal/cse.patch
ECO_SCRIPT := flow/eco/metal_eco.tcl
# The detailed router's last pass in each level's round (flow/eco/metal_eco.tcl says why)
ECO_TILE_END_ITER := 1
ECO_TOP_END_ITER := 6

# The rehearsal's RTL: the frozen files with the two changed ones swapped in
ECO_TILE_RTL := $(addprefix rtl/,cse_pkg.sv cse_exp_table_pkg.sv cse_clock_gate.sv cse_point.sv) \
  eco/rehearsal/rtl/cse_tile.sv
ECO_TOP_RTL := $(filter-out rtl/cse_streamer.sv,$(CSE_TOP_RTL)) eco/rehearsal/rtl/cse_streamer.sv

ECO_TILE_VIEWS = $(ECO_TILE_BUILD)/views
ECO_TILE_VIEWS_DERATED = $(ECO_TILE_BUILD)/views_derated

# $(1) settings for the scripts, $(2) settings for the flow's make
eco_tile_orfs = env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp $(1) $(MAKE) --no-print-directory \
  -C $(CSE_TILE_ROOT) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CSE_TILE_FLOW)/config.mk \
  WORK_HOME=$(abspath $(ECO_TILE_BUILD)) DONT_USE_CELLS='$(CSE_TILE_DONT_USE)' $(2)
eco_top_orfs = env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp $(1) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(CSE_TOP_CONFIG)) \
  WORK_HOME=$(abspath $(ECO_TOP_BUILD)) CSE_TILE_VIEWS=$(abspath $(ECO_TILE_VIEWS_DERATED)) \
  CSE_VERILOG_FILES='$(abspath $(ECO_TOP_RTL))' CSE_COMMON_DIR=$(abspath $(CSE_TOP_COMMON)) \
  NUM_CORES=$(CSE_TOP_CORES) DONT_USE_CELLS='$(CSE_TOP_DONT_USE)'

eco_timed = start=$$(date +%s); $(1); step_status=$$?; mkdir -p $(ECO_BUILD); \
  echo "$$(date -u +%FT%TZ) $(2) $$(( $$(date +%s) - start )) s status $$step_status" >> $(ECO_TIMES); \
  test $$step_status -eq 0

.PHONY: rehearsal rehearsal-tile rehearsal-top rehearsal-tile-synth rehearsal-top-synth \
        rehearsal-tile-round rehearsal-top-round rehearsal-tile-views rehearsal-top-views

rehearsal: rehearsal-tile rehearsal-top

# Resynthesis of the changed RTL
# The netlist is the one that equivalence compares the patched layout with, and the one that the
# patches were read from.
rehearsal-tile-synth:
	@mkdir -p $(ECO_TILE_BUILD)/stamps
	$(CSE_TILE_STAGE) $(ECO_TILE_BUILD)/stamps/synth.sha256 $(ECO_TILE_RESULTS)/1_2_yosys.v \
	    -- $(ECO_TILE_RTL) $(CSE_TILE_SDC) $(CSE_TILE_FLOW)/config.mk $(CSE_TILE_FLOW)/cells.mk \
	    -- $(call eco_tile_orfs,,VERILOG_FILES='$(abspath $(ECO_TILE_RTL))') \
	       do-yosys-canonicalize do-yosys

rehearsal-top-synth: rehearsal-tile-views
	@mkdir -p $(ECO_TOP_BUILD)/stamps
	$(CSE_TILE_STAGE) $(ECO_TOP_BUILD)/stamps/synth.sha256 $(ECO_TOP_RESULTS)/1_2_yosys.v \
	    -- $(ECO_TOP_RTL) $(CSE_TOP_CONFIG) constraints/cse.sdc flow/cse/synth_post.tcl \
	       $(ECO_TILE_VIEWS_DERATED)/cse_tile_ss.lib \
	    -- $(call eco_top_orfs) do-yosys-canonicalize do-yosys

# The round
# The start database and its constraints are copied in, the patch is applied and routed, and the
# flow's own final stage extracts the result and writes its GDS.
define eco_round
	@mkdir -p $(2)
	cp $(3).odb $(2)/eco_start.odb
	cp $(3).sdc $(2)/eco_start.sdc
	@rm -f $(2)/eco.done
	$(4) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=eco ECO_PATCH=$(abspath $(5))
	@test -f $(2)/eco.done || { echo "$(1) ECO: the round did not finish"; exit 1; }
	@echo "$(1) ECO: $$(cat $(2)/eco.done)"
	$(4) $(6) do-6_final.sdc do-6_report do-gds
endef

rehearsal-tile-round: rehearsal-tile-synth
	@$(call eco_timed,$(MAKE) --no-print-directory eco-tile-round-steps,rehearsal-tile-round)

.PHONY: eco-tile-round-steps eco-top-round-steps
eco-tile-round-steps:
	$(CSE_TILE_STAGE) $(ECO_TILE_BUILD)/stamps/round.sha256 $(ECO_TILE_RESULTS)/6_final.gds \
	    -- $(ECO_TILE_START).odb $(ECO_TILE_START).sdc $(ECO_TILE_PATCH) $(ECO_SCRIPT) mk/eco.mk \
	    -- $(MAKE) --no-print-directory eco-tile-round-run

.PHONY: eco-tile-round-run eco-top-round-run
eco-tile-round-run:
	$(call eco_round,cse_tile,$(ECO_TILE_RESULTS),$(ECO_TILE_START),$(call eco_tile_orfs,ECO_ROUTE_END_ITER=$(ECO_TILE_END_ITER)),$(ECO_TILE_PATCH),)

# Views of the patched tile, one corner a session, then the derates as for the released tile
rehearsal-tile-views: rehearsal-tile-round
	@set -euo pipefail; for corner in ss tt ff; do \
	  $(call eco_tile_orfs,VIEW_CORNER=$$corner VIEW_SOURCE=6_final CSE_TILE_VIEWS=$(abspath $(ECO_TILE_VIEWS))) \
	    run RUN_SCRIPT=$(CSE_TILE_FLOW)/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner; \
	  $(call eco_tile_orfs,VIEW_CORNER=$$corner VIEW_SOURCE=6_final CSE_TILE_VIEWS=$(abspath $(ECO_TILE_VIEWS)) \
	    CSE_TILE_VIEWS_DERATED=$(abspath $(ECO_TILE_VIEWS_DERATED))) \
	    run RUN_SCRIPT=$(CSE_TILE_FLOW)/derate_views.tcl RUN_LOG_NAME_STEM=derate_views_$$corner; \
	done

rehearsal-tile: rehearsal-tile-views

rehearsal-top-round: rehearsal-top-synth
	@$(call eco_timed,$(MAKE) --no-print-directory eco-top-round-steps,rehearsal-top-round)

eco-top-round-steps:
	$(CSE_TILE_STAGE) $(ECO_TOP_BUILD)/stamps/round.sha256 $(ECO_TOP_RESULTS)/6_final.gds \
	    -- $(ECO_TOP_START).odb $(ECO_TOP_START).sdc $(ECO_TOP_PATCH) $(ECO_SCRIPT) mk/eco.mk \
	       $(ECO_TILE_RESULTS)/6_final.gds $(ECO_TILE_VIEWS_DERATED)/cse_tile_ss.lib \
	    -- $(MAKE) --no-print-directory eco-top-round-run

eco-top-round-run:
	$(call eco_round,cse,$(ECO_TOP_RESULTS),$(ECO_TOP_START),$(call eco_top_orfs,ECO_ROUTE_END_ITER=$(ECO_TOP_END_ITER)),$(ECO_TOP_PATCH),ADDITIONAL_GDS=$(abspath $(ECO_TILE_RESULTS)/6_final.gds))

rehearsal-top-views: rehearsal-top-round
	@set -euo pipefail; for corner in ss tt ff; do \
	  $(call eco_top_orfs,VIEW_CORNER=$$corner CSE_MODE=func CSE_VIEWS=$(abspath $(ECO_TOP_BUILD))/views) \
	    run RUN_SCRIPT=$(abspath flow/cse/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner; \
	done

rehearsal-top: rehearsal-top-views

# Sign-off of the rehearsal
# The configurations are written from the released levels' own, with the rehearsal's design file,
# the patched databases and [frozen] against the release's routed databases.
.PHONY: rehearsal-signoff-configs rehearsal-signoff-configs-check rehearsal-signoff \
        rehearsal-signoff-tile rehearsal-signoff-top

rehearsal-signoff-configs:
	$(PYTHON) scripts/rehearsal_signoff.py

rehearsal-signoff-configs-check:
	$(PYTHON) scripts/rehearsal_signoff.py --check

rehearsal-signoff: rehearsal-signoff-tile rehearsal-signoff-top

rehearsal-signoff-tile: rehearsal-tile rehearsal-signoff-configs-check
	@$(call eco_timed,$(SIGNOFF) run signoff/cse_tile_rehearsal.toml -j $(SIGNOFF_CORES) $(REHEARSAL_SIGNOFF_ARGS),signoff-cse_tile_rehearsal)

rehearsal-signoff-top: rehearsal-top rehearsal-signoff-tile rehearsal-signoff-configs-check
	@$(call eco_timed,$(SIGNOFF) run signoff/cse_rehearsal.toml -j $(SIGNOFF_CORES) $(REHEARSAL_SIGNOFF_ARGS),signoff-cse_rehearsal)
