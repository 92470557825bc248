# cse top: clock tree settings, included by config.mk

# The trunk to the tiles is built by our own script, and the tree builder only
# grows the register tree below it. Timing repair follows in our post-CTS
# script, once the SDC has been read again with the tree built.
export PRE_CTS_TCL = $(CSE_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(CSE_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
