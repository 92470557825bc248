# Placement of cse_tile
# The hook after global placement stitches the scan chains, builds the scan enable tree, buffers
# the ports and builds the reset tree, so the flow's own port buffering is off.
export PLACE_DENSITY_LB_ADDON = 0.15
export DONT_BUFFER_PORTS = 1
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(CSE_TILE_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(CSE_COMMON_FLOW)/global_connect.tcl
