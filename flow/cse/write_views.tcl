# Timing view of one corner, and the abstract with the slow one
# With several corners loaded, every view would get the slow corner's clock-to-output, so each
# corner is written in a session of its own.
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) { read_liberty $library }
read_liberty $::env(CSE_TILE_VIEWS)/cse_tile_$corner.lib
foreach ram {fakeram_256x64 fakeram7_64x256} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$ram.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Functional constraints of the built tree, with no driving cell on the inputs
set ::clock_tree_built 1
set ::cse_views 1
read_sdc $::env(CSE_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# Source latency is part of the model, and the block's clock pin has none of its own
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(CSE_VIEWS)
write_timing_model -library_name cse_$corner $::env(CSE_VIEWS)/cse_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(CSE_VIEWS)/cse.lef
}
