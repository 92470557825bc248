# After global placement: the shared scan and port steps, then the reset tree
source $::env(CSE_COMMON_FLOW)/post_global_place.tcl
source $::env(CSE_TILE_FLOW)/reset_tree.tcl
