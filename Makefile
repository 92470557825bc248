# Avulsion-CSE build entry points

SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
BUILD := build

$(BUILD):
	mkdir -p $(BUILD)

# The metal-only ECO rehearsal of release 1.2 (mk/eco.mk, mk/rehearsal.mk and eco/rehearsal/) was
# built on that release's databases and runs at commit 5543625. This build leaves it out.
REHEARSAL_MAKEFILES := mk/eco.mk mk/rehearsal.mk
include $(sort $(filter-out $(REHEARSAL_MAKEFILES),$(wildcard mk/*.mk)))

.PHONY: help table cases lint

help:
	@echo "make ci          checks run on every landing (the README's test command)"
	@echo "make signoff     every level from RTL to GDS, then sign-off and the project's own checks"
	@echo "make release     make signoff with --record, sign-off at the release bars, then make handoff"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, with a manifest"
	@echo "make cases       regenerate the bench's stimulus and expected beats from the model"
	@echo "make lint        Verilator lint of both levels"

# Generated sources
table:
	$(PYTHON) model/exp_table.py --check

cases:
	$(PYTHON) tests/gen_cases.py

lint: | $(BUILD)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  rtl/cse_pkg.sv rtl/cse_exp_table_pkg.sv $(filter-out rtl/cse_pkg.sv rtl/cse_exp_table_pkg.sv,$(wildcard rtl/*.sv)) \
	  sim/fakeram_256x64.v sim/fakeram7_64x256.v sim/ICGx1_ASAP7_75t_R.v --top-module cse
