# Extracted parasitics of the routed top for the ECO round
# extract_parasitics drops the router's patch shapes from the database it runs on, so it runs
# here, in a session that writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
