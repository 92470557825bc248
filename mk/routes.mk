# Routes between neighbouring tiles and the order of the stream pins

NEIGHBOUR_ROUTES = $(PYTHON) scripts/neighbour_routes.py
NEIGHBOUR_ROUTES_OUT = $(CHECKS_OUT)/neighbour_routes
NEIGHBOUR_ROUTES_ODB ?= $(CHECKS_TOP_BASE)/6_final.odb
NEIGHBOUR_ROUTES_LEF ?= $(CSE_TOP_VIEW_COPY)/cse_tile.lef

PIN_ORDER = $(PYTHON) scripts/pin_order.py
PIN_ORDER_OUT = $(CHECKS_OUT)/pin_order
PIN_ORDER_FILE := doc/cse_pin_order.csv
# The pins are placed with the floorplan, so every later database holds them too.
PIN_ORDER_ODB ?= $(firstword $(wildcard $(CHECKS_TOP_BASE)/6_final.odb $(CHECKS_TOP_BASE)/3_place.odb \
  $(CHECKS_TOP_BASE)/2_floorplan.odb))

.PHONY: neighbour-routes neighbour-routes-bad-case pin-order pin-order-def pin-order-check pin-order-bad-case

# Nets between neighbouring tiles of the routed top
neighbour-routes: | $(BUILD)
	@test -f "$(NEIGHBOUR_ROUTES_ODB)" || { echo "NEIGHBOUR ROUTES FAIL no routed database $(NEIGHBOUR_ROUTES_ODB)"; exit 1; }
	mkdir -p $(NEIGHBOUR_ROUTES_OUT)
	rm -f $(NEIGHBOUR_ROUTES_OUT)/cse.def
	ODB_FILE=$(NEIGHBOUR_ROUTES_ODB) DEF_FILE=$(NEIGHBOUR_ROUTES_OUT)/cse.def $(WRITE_DEF) > $(NEIGHBOUR_ROUTES_OUT)/cse.def.log
	$(NEIGHBOUR_ROUTES) $(NEIGHBOUR_ROUTES_OUT)/cse.def --lef $(NEIGHBOUR_ROUTES_LEF) \
	  --report $(NEIGHBOUR_ROUTES_OUT)/nets.csv

# Two tiles 10.8 um apart, with one net detoured, one buffered and one left unrouted
neighbour-routes-bad-case: | $(BUILD)
	@mkdir -p $(NEIGHBOUR_ROUTES_OUT)
	@log=$(NEIGHBOUR_ROUTES_OUT)/bad_case.log; \
	if $(NEIGHBOUR_ROUTES) tests/cases/neighbour_routes_bad.def --lef tests/cases/neighbour_routes_tile.lef \
	    --tiles u_tile_r0c0,u_tile_r0c1 > $$log 2>&1; then \
	  cat $$log; echo "FAIL  the neighbour route check passed its bad case"; exit 1; \
	fi; \
	cat $$log; \
	grep -q "^NEIGHBOUR ROUTES FAIL 1 channel wide, 1 over length, 1 top-level cells, 1 unrouted, of 100 nets " $$log && \
	grep -q "over length: bcast_r0c0_data\[7\]: 19.056 um" $$log && \
	grep -q "top-level cells: .*bcast_east_valid .* u_hop_buffer/A" $$log && \
	grep -q "unrouted: drain_r0c1_data\[3\]: " $$log || exit 1; \
	echo "PASS  the neighbour route check failed its bad case"

# Pin-order file from the top's pins
pin-order-def: | $(BUILD)
	@test -n "$(PIN_ORDER_ODB)" || { echo "PIN ORDER FAIL no floorplan or later database in $(CHECKS_TOP_BASE)"; exit 1; }
	mkdir -p $(PIN_ORDER_OUT)
	rm -f $(PIN_ORDER_OUT)/cse.def
	ODB_FILE=$(PIN_ORDER_ODB) DEF_FILE=$(PIN_ORDER_OUT)/cse.def $(WRITE_DEF) > $(PIN_ORDER_OUT)/cse.def.log

pin-order: pin-order-def
	$(PIN_ORDER) $(PIN_ORDER_OUT)/cse.def --source $(PIN_ORDER_ODB) --write $(PIN_ORDER_FILE)

pin-order-check: pin-order-def
	$(PIN_ORDER) $(PIN_ORDER_OUT)/cse.def --check $(PIN_ORDER_FILE)

# The top's stream pins with s_axis_tdata[3] and s_axis_tdata[4] swapped
pin-order-bad-case: | $(BUILD)
	@mkdir -p $(PIN_ORDER_OUT)
	@log=$(PIN_ORDER_OUT)/bad_case.log; \
	if $(PIN_ORDER) tests/cases/pin_order_swapped.def --check $(PIN_ORDER_FILE) > $$log 2>&1; then \
	  cat $$log; echo "FAIL  the pin order check passed its bad case"; exit 1; \
	fi; \
	cat $$log; \
	grep -q "^PIN ORDER FAIL s_axis out of order: s_axis_tdata\[4\] at x [0-9.]* um is not east of s_axis_tdata\[3\]" $$log || exit 1; \
	echo "PASS  the pin order check failed its bad case"
