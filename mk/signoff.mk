# Sign-off runs, the checks of every landing and the floorplan check

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_OUT := $(BUILD)/ci
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
RAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

TILE_RESULTS := $(BUILD)/cse_tile/results/asap7/cse_tile/base
TOP_RESULTS := $(BUILD)/cse/results/asap7/cse/base
TILE_PLACED := $(TILE_RESULTS)/3_3_place_gp.odb
TOP_PLACED := $(TOP_RESULTS)/3_place.odb
TOP_SYNTH := $(TOP_RESULTS)/1_2_yosys.v
TILE_LEF := $(BUILD)/cse_tile/views/cse_tile.lef
FLOORPLAN_OUT := $(BUILD)/floorplan

FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --platform-config $(PLATFORM_DIR)/config.mk
FLOORPLAN_PENDING = $(if $(wildcard signoff/pending),--pending signoff/pending)
FLOORPLAN_BAD_CASE := tests/cases/floorplan_bad

.PHONY: ci release signoff-release signoff signoff-top-flow signoff-tile signoff-top signoff-checks lock floorplan-tile floorplan-top floorplan-bad-case ci-reset-sim ci-reset-sim-bad-case \
        ci-latency ci-latency-bad-case ci-vt-mix-bad-case ci-neighbour-routes-bad-case ci-pin-order-bad-case ci-power-corners-bad-case ci-derate-views-bad-case ci-scan-shift-tile ci-vt-mix-tile \
        ci-tile-function ci-top-function ci-tile-flow ci-tile-early ci-top-early ci-floorplan-tile ci-floorplan-bad-case

# Checks of every landing
# Each step leaves a status file, so that one failure doesn't hide the others and the count at the end is complete.
CI_STEPS := tile-function top-function tile-flow tile-early top-early floorplan-tile floorplan-bad-case \
            reset-sim reset-sim-bad-case latency latency-bad-case scan-shift-tile vt-mix-tile vt-mix-bad-case \
            neighbour-routes-bad-case pin-order-bad-case power-corners-bad-case derate-views-bad-case slew-margin-bad-case \
            spare-cells-bad-case depth-bench depth-bench-bad-case

ci: | $(BUILD)
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	-$(MAKE) --no-print-directory -k -j 3 -O $(addprefix ci-,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_OUT)/$$step.status 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$step (log $(CI_OUT)/$$step.log)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

define ci_step
	@if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then echo pass > $(CI_OUT)/$(1).status; else echo fail > $(CI_OUT)/$(1).status; fi
	@echo "== $(1)"
	@if grep -qE '^(SIGNOFF|FLOORPLAN) ' $(CI_OUT)/$(1).log; then grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|FLOORPLAN) |^        ' $(CI_OUT)/$(1).log | head -n 80; else tail -n 30 $(CI_OUT)/$(1).log; fi
	@echo "$(1): $$(cat $(CI_OUT)/$(1).status)"
endef

ci-tile-function:
	$(call ci_step,tile-function,$(SIGNOFF) run signoff/cse_tile.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(CI_OUT)/signoff.cse_tile.function)

ci-top-function:
	$(call ci_step,top-function,$(SIGNOFF) run signoff/cse.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(CI_OUT)/signoff.cse.function)

ci-tile-flow:
	$(call ci_step,tile-flow,$(MAKE) --no-print-directory cse_tile-ci)

ci-tile-early: ci-tile-flow
	$(call ci_step,tile-early,$(SIGNOFF) run signoff/cse_tile.toml --early $(TILE_PLACED) -j $(SIGNOFF_CORES) --out $(CI_OUT)/signoff.cse_tile.early)

# The top is placed only by a whole build, so every landing judges its synthesized netlist.
# Its synthesis reads the tile's views, which come from the placed tile.
ci-top-early: ci-tile-flow
	$(call ci_step,top-early,$(MAKE) --no-print-directory -j 3 cse_tile-derated-views && $(MAKE) --no-print-directory cse-synth && $(SIGNOFF) run signoff/cse.toml --early $(TOP_SYNTH) -j $(SIGNOFF_CORES) --out $(CI_OUT)/signoff.cse.early)

ci-floorplan-tile: ci-tile-flow
	$(call ci_step,floorplan-tile,$(MAKE) --no-print-directory floorplan-tile)

ci-floorplan-bad-case:
	$(call ci_step,floorplan-bad-case,$(MAKE) --no-print-directory floorplan-bad-case)

ci-reset-sim:
	$(call ci_step,reset-sim,$(MAKE) --no-print-directory reset-sim)

ci-reset-sim-bad-case:
	$(call ci_step,reset-sim-bad-case,$(MAKE) --no-print-directory reset-sim-bad-case)

ci-latency:
	$(call ci_step,latency,$(MAKE) --no-print-directory latency)

ci-latency-bad-case:
	$(call ci_step,latency-bad-case,$(MAKE) --no-print-directory latency-bad-case)

ci-vt-mix-bad-case:
	$(call ci_step,vt-mix-bad-case,$(MAKE) --no-print-directory vt-mix-bad-case)

ci-neighbour-routes-bad-case:
	$(call ci_step,neighbour-routes-bad-case,$(MAKE) --no-print-directory neighbour-routes-bad-case)

ci-pin-order-bad-case:
	$(call ci_step,pin-order-bad-case,$(MAKE) --no-print-directory pin-order-bad-case)

ci-power-corners-bad-case:
	$(call ci_step,power-corners-bad-case,$(MAKE) --no-print-directory power-corners-bad-case)

ci-derate-views-bad-case:
	$(call ci_step,derate-views-bad-case,$(MAKE) --no-print-directory derate-views-bad-case)

# Spare cells
CI_ECO_STEPS := spare-cells-bad-case
$(addprefix ci-,$(CI_ECO_STEPS)): ci-%:
	$(call ci_step,$*,$(MAKE) --no-print-directory $*)

# The tile's chains are stitched after global placement, which is where CI stops
ci-scan-shift-tile: ci-tile-flow
	$(call ci_step,scan-shift-tile,$(MAKE) --no-print-directory scan-shift-tile)

ci-vt-mix-tile: ci-tile-flow
	$(call ci_step,vt-mix-tile,$(MAKE) --no-print-directory vt-mix-tile)

# Floorplan and scan targets
floorplan-tile: | $(BUILD)
	mkdir -p $(FLOORPLAN_OUT)
	ODB_FILE=$(TILE_PLACED) DEF_FILE=$(FLOORPLAN_OUT)/cse_tile.def openroad -no_init -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOORPLAN_OUT)/cse_tile.def.log
	$(FLOORPLAN_CHECK) $(FLOORPLAN_PENDING) --level tile --def $(FLOORPLAN_OUT)/cse_tile.def --config flow/cse_tile/config.mk --lef $(PLATFORM_LEFS)

floorplan-top: | $(BUILD)
	mkdir -p $(FLOORPLAN_OUT)
	ODB_FILE=$(TOP_PLACED) DEF_FILE=$(FLOORPLAN_OUT)/cse.def openroad -no_init -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOORPLAN_OUT)/cse.def.log
	$(FLOORPLAN_CHECK) $(FLOORPLAN_PENDING) --level top --def $(FLOORPLAN_OUT)/cse.def --config flow/cse/config.mk --lef $(PLATFORM_LEFS) $(RAM_LEFS) $(TILE_LEF)

# The bad case puts bcast_east_valid on the west edge, and the check must say so and fail.
floorplan-bad-case:
	@if $(FLOORPLAN_CHECK) --level tile --only pin_sides --def $(FLOORPLAN_BAD_CASE)/cse_tile.def \
	    --config $(FLOORPLAN_BAD_CASE)/config.mk --lef $(PLATFORM_LEFS) > $(BUILD)/floorplan_bad_case.log 2>&1; then \
	  cat $(BUILD)/floorplan_bad_case.log; echo "FAIL  the floorplan check passed its bad case"; exit 1; \
	fi
	@cat $(BUILD)/floorplan_bad_case.log
	@grep -q "bcast_east_valid is on the west side, wanted east" $(BUILD)/floorplan_bad_case.log
	@echo "PASS  the floorplan check failed its bad case for the planted fault"

# Full sign-off. The tile is built first, since the top reads its views; the tile's sign-off then
# runs beside the top's flow (the top's check 'levels' reads the tile's report), and the top's
# sign-off beside the own checks. Each flow runs at its fixed thread count (8), each sign-off at
# its own -j, so that no part oversubscribes the 15 cores.
# Every step's start and end go to signoff_times.txt, for the run record.
SIGNOFF_TILE_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_TIMES := $(BUILD)/signoff_times.txt
SIGNOFF_OWN_CHECKS := reset-sim latency scan-shift-tile scan-shift-top scan-shift-bad-case vt-mix-tile vt-mix-top \
  flat-timing flat-timing-bad-case model-accuracy model-accuracy-bad-case \
  neighbour-routes neighbour-routes-bad-case pin-order-check pin-order-bad-case \
  slew-margin slew-margin-bad-case handoff-accuracy handoff-accuracy-bad-case spare-cells spare-cells-bad-case

timed = start=$$(date +%s); $(1); step_status=$$?; \
  echo "$$(date -u +%FT%TZ) $(2) $$(( $$(date +%s) - start )) s status $$step_status" >> $(SIGNOFF_TIMES); \
  test $$step_status -eq 0

# The parts after the tile's flow can also run on their own: the tile's sign-off once the
# tile is built, and the top's sign-off beside the own checks once the top is.
# SIGNOFF_ARGS goes to both sign-off runs (--record for the run of record). A release run
# compares its figures with the record, so it can't record itself and runs after it.
SIGNOFF_ARGS ?=
SIGNOFF_RELEASE_OUT := $(BUILD)/signoff_release

signoff: | $(BUILD)
	@echo "$$(date -u +%FT%TZ) make signoff at $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes') args $(SIGNOFF_ARGS)" >> $(SIGNOFF_TIMES)
	@$(call timed,$(MAKE) --no-print-directory cse_tile-final,cse_tile-final)
	@$(call timed,$(MAKE) --no-print-directory -j 3 cse_tile-derated-views,cse_tile-views)
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-top-flow signoff-tile || status=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-top signoff-checks || status=1; \
	echo "$$(date -u +%FT%TZ) make signoff end status $$status" >> $(SIGNOFF_TIMES); \
	exit $$status

signoff-top-flow: | $(BUILD)
	@$(call timed,$(MAKE) --no-print-directory cse-final,cse-final)
	@$(call timed,$(MAKE) --no-print-directory cse-views,cse-views)

signoff-tile: | $(BUILD)
	@echo "$$(date -u +%FT%TZ) make signoff-tile at $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" >> $(SIGNOFF_TIMES)
	@$(call timed,$(SIGNOFF) run signoff/cse_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_ARGS),signoff-cse_tile)

signoff-top: | $(BUILD)
	@echo "$$(date -u +%FT%TZ) make signoff-top at $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" >> $(SIGNOFF_TIMES)
	@$(call timed,$(SIGNOFF) run signoff/cse.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS),signoff-cse)

# Release: the run of record, the release bars on both levels, the hand-off views and every
# measurement that the documents cite.
# After the tile's flow and views, the parts run side by side, each as soon as its inputs exist:
# the tile's record run, its release run and its power runs, beside the top's flow; once the top
# is built, the top's record run and then its release run, beside the own checks, the hand-off,
# the hand-off accuracy and the other measurements. A release run compares its figures with the
# record (runs/signoff.csv), so it follows its level's record run.
# Threads: top flow 8 with tile sign-off 6, then with the tile's power runs 2. After the top's
# flow, top sign-off 8 beside the own checks (at most 4, in flat timing) and the tile's power runs
# or the hand-off (2), which is why the hand-off waits for the power runs. The hand-off accuracy
# (3) waits for the own checks, and the measurements (1 or 2 each) run one at a time after it.
RELEASE_PARTS := release-tile-record release-tile-bars release-tile-power release-top-flow release-top-record \
  release-checks release-handoff release-handoff-accuracy release-measurements release-top-bars
RELEASE_HANDOFF_CHECKS := handoff-accuracy handoff-accuracy-bad-case

release: | $(BUILD)
	@echo "$$(date -u +%FT%TZ) make release at $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" >> $(SIGNOFF_TIMES)
	@$(call timed,$(MAKE) --no-print-directory cse_tile-final,cse_tile-final)
	@$(call timed,$(MAKE) --no-print-directory -j 3 cse_tile-derated-views,cse_tile-views)
	@status=0; \
	$(MAKE) --no-print-directory -k -j 4 release-parts || status=1; \
	echo "$$(date -u +%FT%TZ) make release end status $$status" >> $(SIGNOFF_TIMES); \
	exit $$status

.PHONY: release-parts $(RELEASE_PARTS)
release-parts: release-tile-bars release-top-bars release-checks release-handoff-accuracy release-measurements

release-tile-record:
	@$(MAKE) --no-print-directory signoff-tile SIGNOFF_ARGS=--record

release-tile-bars: release-tile-record
	@$(call timed,$(SIGNOFF) run signoff/cse_tile.toml -j $(SIGNOFF_TILE_JOBS) --release --out $(SIGNOFF_RELEASE_OUT)/cse_tile,release-cse_tile)

# The top's power runs read the tile's figures from these runs.
release-tile-power: release-tile-bars
	@$(call timed,$(MAKE) --no-print-directory power-corners POWER_LEVELS=tile,power-corners-tile)

release-top-flow:
	@$(MAKE) --no-print-directory signoff-top-flow

# The top's check 'levels' reads the tile's sign-off report, so the top's record run waits for it.
release-top-record: release-top-flow release-tile-record
	@$(MAKE) --no-print-directory signoff-top SIGNOFF_ARGS=--record

# The hand-off's own checks run in release-handoff-accuracy, once the hand-off exists.
release-checks: release-top-flow
	@$(MAKE) --no-print-directory signoff-checks SIGNOFF_OWN_CHECKS='$(filter-out $(RELEASE_HANDOFF_CHECKS),$(SIGNOFF_OWN_CHECKS))'

release-handoff: release-top-flow release-tile-power
	@$(call timed,$(MAKE) --no-print-directory handoff,handoff)

release-handoff-accuracy: release-handoff release-checks
	@status=0; \
	for check in $(RELEASE_HANDOFF_CHECKS); do \
	  $(call timed,$(MAKE) --no-print-directory $$check,$$check) || status=1; \
	done; \
	exit $$status

# cse-port-slack would run openroad at the flow's 8 threads, so it gets 2 here.
release-measurements: release-handoff-accuracy release-tile-power
	@status=0; \
	$(call timed,$(MAKE) --no-print-directory clock-arrival,clock-arrival) || status=1; \
	$(call timed,$(MAKE) --no-print-directory cse-port-slack CSE_TOP_CORES=2,cse-port-slack) || status=1; \
	$(call timed,$(MAKE) --no-print-directory port-reference,port-reference) || status=1; \
	$(call timed,$(MAKE) --no-print-directory power-corners POWER_LEVELS=top,power-corners-top) || status=1; \
	exit $$status

release-top-bars: release-top-record
	@$(call timed,$(SIGNOFF) run signoff/cse.toml -j $(SIGNOFF_TOP_JOBS) --release --out $(SIGNOFF_RELEASE_OUT)/cse,release-cse)

# The release bars alone, after a record run of both levels
signoff-release: | $(BUILD)
	@echo "$$(date -u +%FT%TZ) make signoff-release at $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" >> $(SIGNOFF_TIMES)
	@status=0; \
	$(call timed,$(SIGNOFF) run signoff/cse_tile.toml -j $(SIGNOFF_TILE_JOBS) --release --out $(SIGNOFF_RELEASE_OUT)/cse_tile,release-cse_tile) || status=1; \
	$(call timed,$(SIGNOFF) run signoff/cse.toml -j $(SIGNOFF_TOP_JOBS) --release --out $(SIGNOFF_RELEASE_OUT)/cse,release-cse) || status=1; \
	exit $$status

signoff-checks: | $(BUILD)
	@echo "$$(date -u +%FT%TZ) make signoff-checks at $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" >> $(SIGNOFF_TIMES)
	@status=0; \
	$(call timed,$(MAKE) --no-print-directory floorplan-tile,floorplan-tile) || status=1; \
	$(call timed,$(MAKE) --no-print-directory floorplan-top,floorplan-top) || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(call timed,$(MAKE) --no-print-directory $$check,$$check) || status=1; \
	done; \
	exit $$status

lock:
	$(SIGNOFF) lock
