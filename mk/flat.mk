# Flat timing across the tile instances, and the accuracy of the tile's timing view

FLAT_OUT ?= $(BUILD)/checks/flat_timing
MODEL_OUT ?= $(BUILD)/checks/model_accuracy
FLAT_JOBS ?= 4
STA ?= sta

FLAT_TOP_NETLIST ?= $(BUILD)/cse/results/asap7/cse/base/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/cse/results/asap7/cse/base/6_final.spef
FLAT_TILE_NETLIST ?= $(BUILD)/cse_tile/results/asap7/cse_tile/base/6_final.v
FLAT_TILE_SPEF ?= $(BUILD)/cse_tile/results/asap7/cse_tile/base/6_final.spef
FLAT_TILE_VIEWS ?= $(BUILD)/cse/tile_views
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) constraints/cse.sdc
FLAT_SESSIONS := ss_func ss_shift ff_func ff_shift
FLAT_BAD_CASE := tests/cases/flat_timing_late_tile.tcl
MODEL_BAD_CASE := tests/cases/model_accuracy_slow_view.tcl

# Libraries of one corner (SLOW or FAST), as the top flow reads them
# The top flow's list also holds the tile's view, which the flat run leaves out.
flat_flow_libraries = $(filter-out $(1)_LIB_FILES:,$(shell env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/cse/config.mk) CSE_TILE_VIEWS=$(abspath $(FLAT_TILE_VIEWS)) \
  print-$(1)_LIB_FILES 2> /dev/null))
flat_libraries = $(foreach file,$(call flat_flow_libraries,$(1)),$(if $(findstring /cse_tile_,$(file)),,$(file)))
flat_flow_corner = $(if $(filter ss,$(1)),SLOW,FAST)
flat_corner = $(word 1,$(subst _, ,$(1)))
flat_mode = $(word 2,$(subst _, ,$(1)))

# $(1) session, $(2) figures, $(3) extra Tcl read after the constraints
define flat_session
	@rm -f $(2)
	@mkdir -p $(dir $(2))
	@echo "flat timing $(1): $(2:.txt=.log)"
	@FLAT_CORNER=$(call flat_corner,$(1)) FLAT_MODE=$(call flat_mode,$(1)) \
	  FLAT_LIBERTY='$(call flat_libraries,$(call flat_flow_corner,$(call flat_corner,$(1))))' \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	  FLAT_EXTRA='$(3)' FLAT_RESULT=$(abspath $(2)) \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(2:.txt=.log) 2>&1 \
	  || { tail -n 5 $(2:.txt=.log); echo "flat timing $(1): sta stopped, see $(2:.txt=.log)"; exit 1; }
endef

# $(1) session, $(2) figures, $(3) extra Tcl read after the constraints
define model_session
	@rm -f $(2)
	@mkdir -p $(dir $(2))
	@echo "model accuracy $(1): $(2:.txt=.log)"
	@MODEL_CORNER=$(call flat_corner,$(1)) MODEL_MODE=$(call flat_mode,$(1)) \
	  MODEL_LIBERTY='$(call flat_libraries,$(call flat_flow_corner,$(call flat_corner,$(1))))' \
	  MODEL_VIEW=$(FLAT_TILE_VIEWS)/cse_tile_$(call flat_corner,$(1)).lib \
	  MODEL_TOP_NETLIST=$(FLAT_TOP_NETLIST) MODEL_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  MODEL_EXTRA='$(3)' MODEL_RESULT=$(abspath $(2)) \
	  $(STA) -no_init -no_splash -exit scripts/model_accuracy.tcl > $(2:.txt=.log) 2>&1 \
	  || { tail -n 5 $(2:.txt=.log); echo "model accuracy $(1): sta stopped, see $(2:.txt=.log)"; exit 1; }
endef

.PHONY: flat-timing flat-timing-bad-case model-accuracy model-accuracy-bad-case flat-names

# Names of the inputs
# Each list is rewritten only when it changes, so that a session also runs again when it is
# pointed at other files that happen to be older than its figures.
FLAT_NAMES := $(FLAT_OUT)/inputs.txt
MODEL_NAMES := $(MODEL_OUT)/inputs.txt

flat-names: ;

$(FLAT_NAMES) $(MODEL_NAMES): flat-names
	@mkdir -p $(@D)
	@echo "$(abspath $(FLAT_INPUTS)) $(if $(filter $(MODEL_NAMES),$@),$(abspath $(FLAT_TILE_VIEWS)))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One sta session per corner and mode
$(addprefix $(FLAT_OUT)/,$(addsuffix .txt,$(FLAT_SESSIONS))): $(FLAT_OUT)/%.txt: $(FLAT_INPUTS) $(FLAT_NAMES) \
    scripts/flat_timing.tcl
	$(call flat_session,$*,$@,)

$(addprefix $(MODEL_OUT)/,$(addsuffix .txt,$(FLAT_SESSIONS))): $(MODEL_OUT)/%.txt: $(FLAT_INPUTS) $(MODEL_NAMES) \
    $(FLAT_TILE_VIEWS)/cse_tile_ss.lib $(FLAT_TILE_VIEWS)/cse_tile_ff.lib scripts/model_accuracy.tcl
	$(call model_session,$*,$@,)

# The sessions run four at a time, and the lock holds any other target of this file until they are done.
flat_sessions = mkdir -p $(FLAT_OUT) && flock $(FLAT_OUT)/.lock $(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(1)

flat-timing: | $(BUILD)
	@$(call flat_sessions,$(addprefix $(FLAT_OUT)/,$(addsuffix .txt,$(FLAT_SESSIONS)))) || true
	$(PYTHON) scripts/flat_timing.py $(addprefix $(FLAT_OUT)/,$(addsuffix .txt,$(FLAT_SESSIONS)))

model-accuracy: | $(BUILD)
	@$(call flat_sessions,$(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session).txt $(MODEL_OUT)/$(session).txt)) || true
	$(PYTHON) scripts/model_accuracy.py $(foreach session,$(FLAT_SESSIONS),--pair $(FLAT_OUT)/$(session).txt $(MODEL_OUT)/$(session).txt)

# Bad cases
# The clock reaches u_tile_r1c3 150 ps late, which the block skew must catch.
$(FLAT_OUT)/bad_case/ss_func.txt: $(FLAT_INPUTS) $(FLAT_NAMES) scripts/flat_timing.tcl $(FLAT_BAD_CASE)
	$(call flat_session,ss_func,$@,$(abspath $(FLAT_BAD_CASE)))

flat-timing-bad-case: | $(BUILD)
	@$(call flat_sessions,$(FLAT_OUT)/bad_case/ss_func.txt) || true
	@if $(PYTHON) scripts/flat_timing.py $(FLAT_OUT)/bad_case/ss_func.txt > $(FLAT_OUT)/bad_case.log 2>&1; then \
	  cat $(FLAT_OUT)/bad_case.log; echo "FAIL  flat timing passed its bad case"; exit 1; \
	fi
	@cat $(FLAT_OUT)/bad_case.log
	@grep -q "^FAIL  skew ss func block: " $(FLAT_OUT)/bad_case.log
	@grep -q "^FLAT TIMING FAIL " $(FLAT_OUT)/bad_case.log
	@echo "PASS  flat timing failed its bad case"

# The view of u_tile_r0c1 is made 50% slow on its late arcs, so the paths it launches toward
# u_tile_r0c0 and u_tile_r0c2 must come out slower than in the flat run.
$(MODEL_OUT)/bad_case/ss_func.txt: $(FLAT_INPUTS) $(MODEL_NAMES) $(FLAT_TILE_VIEWS)/cse_tile_ss.lib \
    scripts/model_accuracy.tcl \
    $(MODEL_BAD_CASE)
	$(call model_session,ss_func,$@,$(abspath $(MODEL_BAD_CASE)))

model-accuracy-bad-case: | $(BUILD)
	@$(call flat_sessions,$(FLAT_OUT)/ss_func.txt $(MODEL_OUT)/bad_case/ss_func.txt) || true
	@if $(PYTHON) scripts/model_accuracy.py --pair $(FLAT_OUT)/ss_func.txt $(MODEL_OUT)/bad_case/ss_func.txt \
	    > $(MODEL_OUT)/bad_case.log 2>&1; then \
	  cat $(MODEL_OUT)/bad_case.log; echo "FAIL  model accuracy passed its bad case"; exit 1; \
	fi
	@cat $(MODEL_OUT)/bad_case.log
	@grep -q "^FAIL  setup ss func: worst difference -[0-9.]* ps on u_tile_r0c1/" $(MODEL_OUT)/bad_case.log
	@grep -q "^MODEL ACCURACY FAIL " $(MODEL_OUT)/bad_case.log
	@echo "PASS  model accuracy failed its bad case"
