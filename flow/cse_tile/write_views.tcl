# Timing view of one corner, and the abstract with the slow one
# With several corners loaded, every view would get the slow corner's clock-to-output, so each
# corner is written in a session of its own.
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss SLOW_LIB_FILES tt TC_NLDM_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach library $::env($libraries) { read_liberty $library }
set source $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

# Parasitics
# The final database has a routed tree and its extracted parasitics. The placed one has neither,
# so its clock stays ideal and its wires are estimated.
set ::cse_tile_views 1
if {$source eq "6_final"} {
    set ::clock_tree_built 1
    read_sdc $::env(CSE_TILE_SDC)
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    read_sdc $::env(CSE_TILE_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Source latency is part of the model, and the tile's clock pin has none of its own
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(CSE_TILE_VIEWS)
write_timing_model -library_name cse_tile_$corner $::env(CSE_TILE_VIEWS)/cse_tile_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(CSE_TILE_VIEWS)/cse_tile.lef
}
