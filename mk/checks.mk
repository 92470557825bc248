# Scan shift, latency and threshold voltage mix

CHECKS_OUT := $(BUILD)/checks
CHECKS_TILE_BASE := $(BUILD)/cse_tile/results/asap7/cse_tile/base
CHECKS_TOP_BASE := $(BUILD)/cse/results/asap7/cse/base
CHECKS_TILE_CHAINS := $(BUILD)/cse_tile/reports/asap7/cse_tile/base/scan_chains.txt
CHECKS_TOP_CHAINS := $(BUILD)/cse/reports/asap7/cse/base/scan_chains.txt
CHECKS_MACROS := --macro cse_tile --macro fakeram_256x64 --macro fakeram7_64x256

# The newest placed database of a level: 3_place.odb after a whole build, 3_3_place_gp.odb in CI
newest_placed = $(firstword $(shell ls -t $(wildcard $(1)/3_place.odb $(1)/3_3_place_gp.odb) 2> /dev/null))
CHECKS_TILE_ODB ?= $(call newest_placed,$(CHECKS_TILE_BASE))
CHECKS_TOP_ODB ?= $(call newest_placed,$(CHECKS_TOP_BASE))

# The Vt mix counts the newest layout: the routed database once a level has one, since the ECO
# stage swaps cells to SLVT after placement, and the placed database in CI.
newest_layout = $(firstword $(shell ls -t $(wildcard $(1)/6_final.odb $(1)/3_place.odb $(1)/3_3_place_gp.odb) 2> /dev/null))
CHECKS_TILE_VT_ODB ?= $(call newest_layout,$(CHECKS_TILE_BASE))
CHECKS_TOP_VT_ODB ?= $(call newest_layout,$(CHECKS_TOP_BASE))

SCAN_SHIFT = $(PYTHON) scripts/scan_shift_sim.py
SCAN_SHIFT_OUT ?= $(CHECKS_OUT)/scan_shift
LATENCY = $(PYTHON) scripts/latency.py
VT_MIX = $(PYTHON) scripts/vt_mix.py
WRITE_DEF = openroad -no_init -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl

.PHONY: scan-shift-tile scan-shift-top scan-shift-bad-case latency latency-bad-case \
        vt-mix-tile vt-mix-top vt-mix-bad-case

# Scan shift through every chain of the whole netlists
# Each level reads its newest netlist: 6_final.v after a whole build, else the placed database,
# which in CI is the tile's 3_3_place_gp.odb. The top's run puts the tile's netlist in every tile.
newest_netlist = $(firstword $(shell ls -t $(wildcard $(1)/6_final.v $(1)/3_place.odb $(1)/3_3_place_gp.odb) 2> /dev/null))
SCAN_SHIFT_TILE ?= $(call newest_netlist,$(CHECKS_TILE_BASE))
SCAN_SHIFT_TOP ?= $(call newest_netlist,$(CHECKS_TOP_BASE))
SCAN_SHIFT_TOP_ARGS = --level top --design "$(SCAN_SHIFT_TOP)" --chains $(CHECKS_TOP_CHAINS) \
                      --tile "$(SCAN_SHIFT_TILE)" --tile-chains $(CHECKS_TILE_CHAINS)

scan-shift-tile: | $(BUILD)
	$(SCAN_SHIFT) --level tile --design "$(SCAN_SHIFT_TILE)" --chains $(CHECKS_TILE_CHAINS) --out $(SCAN_SHIFT_OUT)/tile

scan-shift-top: | $(BUILD)
	$(SCAN_SHIFT) $(SCAN_SHIFT_TOP_ARGS) --out $(SCAN_SHIFT_OUT)/top

# Each bad case plants the faults of tests/cases/scan_shift_$(1).txt in the top's netlist, and the
# check must fail with a line that matches $(2)
scan_shift_comma := ,
define scan_shift_bad_case
	@if $(SCAN_SHIFT) $(SCAN_SHIFT_TOP_ARGS) --fault tests/cases/scan_shift_$(1).txt --out $(SCAN_SHIFT_OUT)/top-$(1) \
	    > $(SCAN_SHIFT_OUT)/bad_case_$(1).log 2>&1; then \
	  cat $(SCAN_SHIFT_OUT)/bad_case_$(1).log; echo "FAIL  the scan shift simulation passed its bad case $(1)"; exit 1; \
	fi
	@cat $(SCAN_SHIFT_OUT)/bad_case_$(1).log
	@grep -q "$(2)" $(SCAN_SHIFT_OUT)/bad_case_$(1).log || \
	  { echo "FAIL  the scan shift simulation failed its bad case $(1) without the expected line"; exit 1; }
	@echo "PASS  the scan shift simulation failed its bad case $(1)"
endef

scan-shift-bad-case: | $(BUILD)
	@mkdir -p $(SCAN_SHIFT_OUT)
	$(call scan_shift_bad_case,cut,^SCAN SHIFT FAIL top: 2 of 36 chains failed (5$(scan_shift_comma) 32))
	$(call scan_shift_bad_case,swap,^SCAN SHIFT FAIL top: 2 of 36 chains failed (32$(scan_shift_comma) 33))
	$(call scan_shift_bad_case,short,^SCAN SHIFT FAIL top: 1 net with more than one driver$(scan_shift_comma) first cse_tile_u_tile_r1c1\.)

# Particle latency on the RTL
latency: | $(BUILD)
	$(LATENCY) --out $(CHECKS_OUT)/latency

latency-bad-case: | $(BUILD)
	@mkdir -p $(CHECKS_OUT)
	@if $(LATENCY) --out $(CHECKS_OUT)/latency-bad-case --limit 6 > $(CHECKS_OUT)/latency_bad_case.log 2>&1; then \
	  cat $(CHECKS_OUT)/latency_bad_case.log; echo "FAIL  the latency check passed a limit of 6 cycles"; exit 1; \
	fi
	@cat $(CHECKS_OUT)/latency_bad_case.log
	@grep -q "^LATENCY FAIL row 0 [0-9]* cycles, row 1 [0-9]* cycles .* limit 6," $(CHECKS_OUT)/latency_bad_case.log
	@echo "PASS  the latency check failed its bad case"

# Threshold voltage mix of the newest layouts
vt-mix-tile: | $(BUILD)
	@test -n "$(CHECKS_TILE_VT_ODB)" || { echo "VT MIX FAIL no placed or routed database in $(CHECKS_TILE_BASE)"; exit 1; }
	mkdir -p $(CHECKS_OUT)/vt_mix
	@echo "vt mix tile: $(CHECKS_TILE_VT_ODB)"
	ODB_FILE=$(CHECKS_TILE_VT_ODB) DEF_FILE=$(CHECKS_OUT)/vt_mix/cse_tile.def $(WRITE_DEF) > $(CHECKS_OUT)/vt_mix/cse_tile.def.log
	$(VT_MIX) --level tile $(CHECKS_OUT)/vt_mix/cse_tile.def

vt-mix-top: | $(BUILD)
	@test -n "$(CHECKS_TOP_VT_ODB)" || { echo "VT MIX FAIL no placed or routed database in $(CHECKS_TOP_BASE)"; exit 1; }
	mkdir -p $(CHECKS_OUT)/vt_mix
	@echo "vt mix top: $(CHECKS_TOP_VT_ODB)"
	ODB_FILE=$(CHECKS_TOP_VT_ODB) DEF_FILE=$(CHECKS_OUT)/vt_mix/cse.def $(WRITE_DEF) > $(CHECKS_OUT)/vt_mix/cse.def.log
	$(VT_MIX) --level top $(CHECKS_MACROS) $(CHECKS_OUT)/vt_mix/cse.def

vt-mix-bad-case: | $(BUILD)
	@mkdir -p $(CHECKS_OUT)
	@if $(VT_MIX) --level bad-case --macro fakeram_256x64 tests/cases/vt_mix_slvt.def > $(CHECKS_OUT)/vt_mix_bad_case.log 2>&1; then \
	  cat $(CHECKS_OUT)/vt_mix_bad_case.log; echo "FAIL  the Vt mix check passed its bad case"; exit 1; \
	fi
	@cat $(CHECKS_OUT)/vt_mix_bad_case.log
	@grep -q "^VT MIX FAIL bad-case: SLVT 3 of 8 cells (37.5%" $(CHECKS_OUT)/vt_mix_bad_case.log
	@echo "PASS  the Vt mix check failed its bad case"
