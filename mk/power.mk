# Workload power of both levels at SS, TT and FF

POWER_CORNERS = $(PYTHON) scripts/power_corners.py --signoff $(SIGNOFF) --jobs 2
POWER_CORNERS_OUT := $(BUILD)/checks/power_corners
POWER_LEVELS ?= tile top
POWER_CORNER_NAMES ?= SS TT FF

.PHONY: power-corners power-corners-bad-case

# Every top run also reads the tile's sign-off report (build/signoff/cse_tile/report.json), as
# signoff's power check does for each hardened block, so it needs make signoff-tile first.
# A top-only call (POWER_LEVELS=top) takes the tile's figures from this folder's earlier tile runs.
power-corners: | $(BUILD)
	$(POWER_CORNERS) $(addprefix --level ,$(POWER_LEVELS)) $(addprefix --corner ,$(POWER_CORNER_NAMES)) --out $(POWER_CORNERS_OUT)

# The bad case asks for a corner that the kit lacks. Signoff must refuse it, and the script must
# fail without a summary.
POWER_BAD_CASE_OUT := $(BUILD)/checks/power_corners_bad_case
POWER_REFUSED_CORNER = $(shell sed -e '/^#/d' tests/cases/power_corner_refused.txt)

power-corners-bad-case: | $(BUILD)
	@mkdir -p $(POWER_BAD_CASE_OUT)
	@if $(POWER_CORNERS) --level tile --corner $(POWER_REFUSED_CORNER) --out $(POWER_BAD_CASE_OUT) \
	    > $(POWER_BAD_CASE_OUT).log 2>&1; then \
	  cat $(POWER_BAD_CASE_OUT).log; echo "FAIL  the power corner summary passed its bad case"; exit 1; \
	fi
	@cat $(POWER_BAD_CASE_OUT).log
	@grep -q "^POWER CORNERS FAIL cse_tile $(POWER_REFUSED_CORNER): power error: run: power.corner must be one of SS, TT, FF" $(POWER_BAD_CASE_OUT).log
	@test ! -e $(POWER_BAD_CASE_OUT)/summary.txt
	@echo "PASS  the power corner summary failed its bad case"
