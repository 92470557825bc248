# Four-state reset simulation of the top, on RTL and on netlists

RESET_SIM := scripts/reset_sim.sh
RESET_SIM_OUT := $(BUILD)/reset_sim
RESET_SIM_TOP_NETLIST ?= $(BUILD)/cse/results/asap7/cse/base/1_2_yosys.v
RESET_SIM_TILE_NETLIST ?= $(BUILD)/cse_tile/results/asap7/cse_tile/base/1_2_yosys.v

.PHONY: reset-sim reset-sim-netlist reset-sim-bad-case

reset-sim: | $(BUILD)
	$(RESET_SIM) --out $(RESET_SIM_OUT)/rtl

# The top's netlist holds the tiles as instances, so the tile's own netlist goes with it.
# A missing netlist fails the target.
reset-sim-netlist: | $(BUILD)
	$(RESET_SIM) --out $(RESET_SIM_OUT)/netlist --netlist $(RESET_SIM_TOP_NETLIST) --netlist $(RESET_SIM_TILE_NETLIST)

# Each bad case must fail with an unknown control output: one removes the reset of m_axis_tvalid
# from a copy of the RTL, the other holds rst_n at X instead of low.
reset-sim-bad-case: | $(BUILD)
	@for fault in removed-reset unknown-reset; do \
	  if $(RESET_SIM) --out $(RESET_SIM_OUT)/$$fault --fault $$fault > $(RESET_SIM_OUT).$$fault.log 2>&1; then \
	    cat $(RESET_SIM_OUT).$$fault.log; echo "FAIL  the reset simulation passed its bad case $$fault"; exit 1; \
	  fi; \
	  cat $(RESET_SIM_OUT).$$fault.log; \
	  grep -q "^RESET SIM FAIL: a control output was X or Z" $(RESET_SIM_OUT).$$fault.log || exit 1; \
	  echo "PASS  the reset simulation failed its bad case $$fault"; \
	done
