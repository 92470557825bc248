# Clock arrival from the clk pin of cse at SS, TT and FF, for the integration notes

CLOCK_OUT ?= $(BUILD)/checks/clock_arrival
CLOCK_JOBS ?= 1
CLOCK_TOP_NETLIST ?= $(BUILD)/cse/results/asap7/cse/base/6_final.v
CLOCK_TOP_SPEF ?= $(BUILD)/cse/results/asap7/cse/base/6_final.spef
CLOCK_TILE_NETLIST ?= $(BUILD)/cse_tile/results/asap7/cse_tile/base/6_final.v
CLOCK_TILE_SPEF ?= $(BUILD)/cse_tile/results/asap7/cse_tile/base/6_final.spef
CLOCK_SDC ?= constraints/cse.sdc
CLOCK_INPUTS = $(CLOCK_TOP_NETLIST) $(CLOCK_TOP_SPEF) $(CLOCK_TILE_NETLIST) $(CLOCK_TILE_SPEF) $(CLOCK_SDC)
CLOCK_CORNERS := ss tt ff
CLOCK_SESSIONS = $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_OUT)/$(corner).txt)
CLOCK_BAD_CASE := tests/cases/clock_arrival_empty_tile.spef

# Libraries of one corner
# SS and FF take the top flow's lists as flat timing does, so the flow's configuration needs the
# tile's LEF under FLAT_TILE_VIEWS. The SRAMs have only a typical model, which the flow reads at
# every corner, so TT takes the platform's typical cells and the macro views of the SS list.
clock_typical_libraries = $(call flat_flow_libraries,TC_NLDM) \
  $(filter-out $(call flat_flow_libraries,WC_NLDM),$(call flat_libraries,SLOW))
clock_libraries = $(if $(filter tt,$(1)),$(clock_typical_libraries), \
  $(call flat_libraries,$(call flat_flow_corner,$(1))))

# $(1) corner, $(2) figures, $(3) tile parasitics
define clock_session
	@rm -f $(2) $(2).partial
	@mkdir -p $(dir $(2))
	@echo "clock arrival $(1): $(2:.txt=.log)"
	@CLOCK_CORNER=$(1) CLOCK_LIBERTY='$(call clock_libraries,$(1))' \
	  CLOCK_TOP_NETLIST=$(CLOCK_TOP_NETLIST) CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF) \
	  CLOCK_TILE_NETLIST=$(CLOCK_TILE_NETLIST) CLOCK_TILE_SPEF=$(3) CLOCK_SDC=$(CLOCK_SDC) \
	  CLOCK_RESULT=$(abspath $(2)) \
	  $(STA) -no_init -no_splash -exit scripts/clock_arrival.tcl > $(2:.txt=.log) 2>&1 \
	  || { tail -n 5 $(2:.txt=.log); echo "clock arrival $(1): sta stopped, see $(2:.txt=.log)"; exit 1; }
endef

.PHONY: clock-arrival clock-arrival-bad-case clock-names

# Names of the inputs
# The list is rewritten only when it changes, so that the sessions also run again when they are
# pointed at other files that happen to be older than their figures.
CLOCK_NAMES := $(CLOCK_OUT)/inputs.txt

clock-names: ;

$(CLOCK_NAMES): clock-names
	@mkdir -p $(@D)
	@echo "$(abspath $(CLOCK_INPUTS))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One sta session per corner
$(CLOCK_SESSIONS): $(CLOCK_OUT)/%.txt: $(CLOCK_INPUTS) $(CLOCK_NAMES) scripts/clock_arrival.tcl
	$(call clock_session,$*,$@,$(CLOCK_TILE_SPEF))

# A session that stops leaves no figures, which the table then reports as missing.
clock-arrival: | $(BUILD)
	@$(MAKE) --no-print-directory -k -j $(CLOCK_JOBS) $(CLOCK_SESSIONS) || true
	$(PYTHON) scripts/clock_arrival.py --output $(CLOCK_OUT)/summary.txt --inputs $(CLOCK_INPUTS) -- $(CLOCK_SESSIONS)

# Bad case
# The tile's parasitics hold its reset net alone, as if extraction had stopped early, so every
# clock net inside the tiles lacks its wire and the session must stop instead of measuring.
$(CLOCK_OUT)/bad_case/ss.txt: $(CLOCK_INPUTS) $(CLOCK_NAMES) scripts/clock_arrival.tcl $(CLOCK_BAD_CASE)
	$(call clock_session,ss,$@,$(CLOCK_BAD_CASE))

clock-arrival-bad-case: | $(BUILD)
	@mkdir -p $(CLOCK_OUT)
	@if $(MAKE) --no-print-directory $(CLOCK_OUT)/bad_case/ss.txt > $(CLOCK_OUT)/bad_case.log 2>&1; then \
	  cat $(CLOCK_OUT)/bad_case.log; echo "FAIL  clock arrival measured its bad case"; exit 1; \
	fi
	@cat $(CLOCK_OUT)/bad_case.log
	@grep -q "clock arrival: [0-9]* clock net drivers lack parasitics, first u_tile_r" $(CLOCK_OUT)/bad_case/ss.log \
	  || { echo "FAIL  clock arrival stopped on its bad case for another reason"; exit 1; }
	@echo "PASS  clock arrival stopped on its bad case"
