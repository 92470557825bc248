# After global placement: the shared scan and port steps, then the trees to the tiles
source $::env(CSE_COMMON_DIR)/post_global_place.tcl
source $::env(CSE_FLOW_DIR)/reset_tree.tcl
