# Slew and capacitance margin of both levels at SS

OPENROAD ?= openroad
STA ?= sta
SLEW_OUT ?= $(BUILD)/checks/slew_margin
SLEW_TILE_BASE ?= $(BUILD)/cse_tile/results/asap7/cse_tile/base
SLEW_TOP_BASE ?= $(BUILD)/cse/results/asap7/cse/base
SLEW_TILE_VIEWS ?= $(BUILD)/cse/tile_views
SLEW_BAD_CASE := tests/cases/slew_margin_long_net

# SS libraries as each level's flow reads them. The top's list holds the tile's view, which
# stands for the tile instances here.
slew_libraries = $(filter-out SLOW_LIB_FILES:,$(shell env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) CSE_TILE_VIEWS=$(abspath $(SLEW_TILE_VIEWS)) \
  print-SLOW_LIB_FILES 2> /dev/null))

# A session that stops leaves no figures, which the summary then reports as missing.
# $(1) tool, $(2) level, $(3) design, $(4) parasitics, $(5) SDC files, $(6) Liberty, $(7) figures,
# $(8) further settings
define slew_session
	@rm -f $(7)
	@mkdir -p $(dir $(7))
	@echo "slew margin $(2): $(7:.txt=.log)"
	@SLEW_LEVEL=$(2) SLEW_DESIGN=$(3) SLEW_SPEF=$(4) SLEW_SDC='$(5)' SLEW_LIBERTY='$(6)' \
	  SLEW_RESULT=$(abspath $(7)) $(8) $(1) -no_init -no_splash -exit scripts/slew_margin.tcl > $(7:.txt=.log) 2>&1 \
	  || { tail -n 5 $(7:.txt=.log); echo "slew margin $(2): the session stopped, see $(7:.txt=.log)"; }
endef

.PHONY: slew-margin slew-margin-bad-case ci-slew-margin-bad-case

# Each level's routed database with its own extraction, in an openroad session of its own
slew-margin: | $(BUILD)
	$(call slew_session,$(OPENROAD),tile,$(SLEW_TILE_BASE)/6_final.odb,$(SLEW_TILE_BASE)/6_final.spef,\
	  constraints/cse_tile_func.sdc constraints/cse_tile.sdc,$(call slew_libraries,flow/cse_tile/config.mk),\
	  $(SLEW_OUT)/tile.txt,)
	$(call slew_session,$(OPENROAD),top,$(SLEW_TOP_BASE)/6_final.odb,$(SLEW_TOP_BASE)/6_final.spef,\
	  constraints/cse.sdc,$(call slew_libraries,flow/cse/config.mk),$(SLEW_OUT)/top.txt,)
	$(PYTHON) scripts/slew_margin.py $(SLEW_OUT)/tile.txt $(SLEW_OUT)/top.txt

# Bad case
# One BUFx2 drives four flops through 86 fF, so the check must fail on both slew and capacitance.
# A netlist has no database to read, so the session runs in sta.
slew-margin-bad-case: | $(BUILD)
	$(call slew_session,$(STA),bad-case,$(SLEW_BAD_CASE).v,$(SLEW_BAD_CASE).spef,$(SLEW_BAD_CASE).sdc,\
	  $(call slew_libraries,flow/cse_tile/config.mk),$(SLEW_OUT)/bad_case_session.txt,SLEW_TOP=slew_margin_long_net)
	@if $(PYTHON) scripts/slew_margin.py $(SLEW_OUT)/bad_case_session.txt > $(SLEW_OUT)/bad_case.log 2>&1; then \
	  cat $(SLEW_OUT)/bad_case.log; echo "FAIL  the slew margin check passed its bad case"; exit 1; \
	fi
	@cat $(SLEW_OUT)/bad_case.log
	@grep -q "^FAIL  slew bad-case: 5 pins on 1 nets over 90%, worst [0-9.]* ps of 320 .* at u_flop_[0-3]/D" \
	  $(SLEW_OUT)/bad_case.log
	@grep -q "^FAIL  cap bad-case: 1 drivers over 90%, worst [0-9.]* fF of 92.16 .* at u_driver/Y" $(SLEW_OUT)/bad_case.log
	@echo "PASS  the slew margin check failed its bad case"

ci-slew-margin-bad-case:
	$(call ci_step,slew-margin-bad-case,$(MAKE) --no-print-directory slew-margin-bad-case)
