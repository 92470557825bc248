# Floorplan of cse_tile
# Full-scan synthesis gives 4,649 um2 of cells (4,406 um2 before the scan swap), so 58%
# utilization needs 8,015 um2 of core, and the core below holds them at 58.2%. The outline keeps
# the width 28 um over the height, which makes two rows of four tiles with 10 um channels above
# the 55 um strip about twice as wide as tall. With the width on 0.432 um (sites and M5 tracks)
# and the height on whole rows, the die is 106.704 x 78.57 um and its core, 1.08 um inside and
# clear of the edge pins, 104.544 x 76.41 um.
export DIE_AREA = 0 0 106.704 78.57
export CORE_AREA = 1.08 1.08 105.624 77.49
export PRE_FLOORPLAN_TCL = $(CSE_COMMON_FLOW)/dont_use.tcl
export FOOTPRINT_TCL = $(CSE_TILE_FLOW)/pins.tcl
export PDN_TCL = $(CSE_TILE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(CSE_COMMON_FLOW)/scan_swap.tcl

# Signals stay on M2 to M6, and M6 also carries the supply pins
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
