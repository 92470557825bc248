# cse top: routing settings, included by config.mk

export FASTROUTE_TCL = $(CSE_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(CSE_FLOW_DIR)/pre_global_route.tcl
