# Clock tree and timing repair of cse_tile
# The tree builder gives the 16 clock gates a tree of their own, ahead of the free registers'
# tree, so that each gate and its two buffer levels come out level with the free registers. Its
# clock wires are estimated on M5, where the router keeps them (pre_cts.tcl).
export PRE_CTS_TCL = $(CSE_TILE_FLOW)/pre_cts.tcl

# Timing repair waits for the hook after the tree, which reads the SDC again so that the port
# budgets count from the built tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CSE_TILE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
