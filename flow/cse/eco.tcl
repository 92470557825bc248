# Slew and setup repair of the routed top against its extracted wires
# Placement-stage repair judged the strip's high-fanout nets (scan enable leaves, the streamer's
# word registers) by estimated wires, and their routed slew came out over the Liberty limit. This
# round reads the routed database with parasitics extracted in a session of their own, lets
# repair_design and repair_timing fix what is over, reroutes only the nets that changed and fills
# again. Before that, port paths get their setup margin by threshold-voltage swaps, which change
# no wire (eco_port_margin.tcl). It reads 5_3_fillcell.odb and writes 5_route.odb, so that it
# can run again on the same input. With nothing to fix, 5_route.odb is a plain copy of the
# routed database, or of it with the swaps alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
file delete -force $results/5_4_eco.done $results/5_4_eco.spef

# Extracted parasitics, read for each corner
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
exec $openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(CSE_FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
if {![file exists $results/5_4_eco.spef]} {
  utl::error FLW 983 "ECO: the extraction session wrote no 5_4_eco.spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_eco.spef
}

# The tile view carries no slew limit, which left the long scan_in routes to the upper tiles
# (372 ps in release 1.0) out of every count. The design-wide limit gives those pins the 320 ps of
# the port buffers behind them and changes no other limit. repair_design takes its limits from
# the Liberty pins and still leaves these nets alone, so only the counts below see them.
set_max_transition 320 [current_design]

# Pins over 90% of their limit, as the specification counts them
proc over_margin {check} {
  sta::with_output_to_variable report [list report_check_types -$check -max_count 1000000 -no_line_splits]
  set count 0
  foreach line [split $report \n] {
    if {[regexp {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> limit value]
        && $limit > 0 && $value > 0.9 * $limit} {
      incr count
    }
  }
  return $count
}

utl::info FLW 980 "ECO: [sta::max_slew_violation_count] pins over their slew limit, [over_margin max_slew]\
  over 90% of it, [over_margin max_capacitance] drivers over 90% of their capacitance limit"
report_check_types -max_slew -max_capacitance -violators

# Port paths: setup margin by swaps that keep every wire
source $::env(CSE_FLOW_DIR)/eco_port_margin.tcl
set port_swaps [cse_eco::port_margin]
if {$port_swaps > 0} {
  orfs_write_db $results/5_4_eco_swapped.odb
}

# Repair
# Slew first, then setup at the margin that the flow keeps, both against the extracted wires.
# Repair aims 15% under the slew limit and 10% under the capacitance limit. A net that it
# changes has no extracted wire in this session, so its figure after repair is an estimate, and
# the extra 5% of slew is kept for the wire that detailed routing adds.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
utl::info FLW 980 "ECO: after repair, [sta::max_slew_violation_count] pins over their slew limit,\
  [over_margin max_slew] over 90% of it, [over_margin max_capacitance] drivers over 90% of their\
  capacitance limit (changed nets by estimate)"
report_worst_slack -max
report_worst_slack -min
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Wires of every net that gained a cell, or whose cells moved or changed size, are routed again
set changed [dict create]
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    if {[dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} { continue }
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
utl::info FLW 981 "ECO: $added cells added, $moved moved or resized, [dict size $changed] nets to route again"
if {$added == 0 && $moved == 0} {
  if {$port_swaps > 0} {
    file copy -force $results/5_4_eco_swapped.odb $results/5_route.odb
  } else {
    file copy -force $results/5_3_fillcell.odb $results/5_route.odb
  }
  set done [open $results/5_4_eco.done w]
  puts $done "added 0 moved 0 nets 0 swapped $port_swaps"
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
orfs_write_db $results/5_route.odb
set done [open $results/5_4_eco.done w]
puts $done "added $added moved $moved nets [dict size $changed] swapped $port_swaps"
close $done
