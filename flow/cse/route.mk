# cse top: routing settings, included by config.mk

export FASTROUTE_TCL = $(CSE_FLOW_DIR)/fastroute.tcl
