# Slew repair of the routed top against its extracted wires
# Placement-stage repair judged the strip's high-fanout nets (scan enable leaves, the streamer's
# word registers) by estimated wires, and their routed slew came out over the Liberty limit. This
# round reads the routed database, extracts it, lets repair_design buffer what is over, reroutes
# only the nets that changed and fills again. It reads 5_3_fillcell.odb and writes 5_route.odb, so
# that it can run again on the same input.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
file delete -force $results/5_4_eco.done

# Extracted parasitics, read for each corner
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc slew_report {label} {
  utl::info FLW 980 "ECO $label: [sta::max_slew_violation_count] pins over their slew limit"
  report_check_types -max_slew -max_capacitance -violators
}

read_extracted 5_4_eco_before
slew_report before

# Repair
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
repair_design -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Wires of every net that gained a cell or lost a place are routed again
set changed [dict create]
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name]} {
    if {[dict get $locations $name] eq [$inst getLocation]} { continue }
    incr moved
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set changed [$net getName] $net
  }
}
utl::info FLW 981 "ECO: $added cells added, $moved moved, [dict size $changed] nets to route again"
if {$added == 0 && $moved == 0} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $results/5_route.odb
  set done [open $results/5_4_eco.done w]
  puts $done "added 0 moved 0 nets 0"
  close $done
  exit
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Detailed route and fill
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 982 "ECO: detailed route left $violations violations"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_extracted 5_4_eco_after
slew_report after

orfs_write_db $results/5_route.odb
set done [open $results/5_4_eco.done w]
puts $done "added $added moved $moved nets [dict size $changed]"
close $done
