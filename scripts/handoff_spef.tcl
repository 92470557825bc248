# Parasitics of one routed level, extracted as the flow's final report extracts them

read_db $::env(HANDOFF_ODB)

# The cut layers' resistance comes from the database, where the platform's setRC.tcl put it.
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
  puts [format "handoff spef: %s %.1f ohm" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)

set spef $::env(HANDOFF_SPEF)
file mkdir [file dirname $spef]
write_spef $spef.partial
file rename -force $spef.partial $spef
