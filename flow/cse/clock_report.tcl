# Clock insertion and skew of the built tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(CSE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source $::env(CSE_FLOW_DIR)/clock_measure.tcl
clock_report
