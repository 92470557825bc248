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

# Drivers that repair leaves behind a pin over 90% of its slew limit
# repair_design judges a net by its estimate, and in release 1.2's first build it left one
# routed scan data net at 98.4% (a BUFx3 channel repeater into a BUFx16f, 173 um of wire). A net
# that repair did not change still has its extracted wire here, so its driver, a buffer or an
# inverter, is sized up one step at a time until that pin's slew at SS is at most 80% of its
# limit. A net that repair changed has only an estimate, and a pin that this cannot bring under
# 90% is named.
proc margin_pins {} {
  sta::with_output_to_variable report {report_check_types -max_slew -max_count 1000000 -no_line_splits}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit value]
        && $limit > 0 && $value > 0.9 * $limit} {
      lappend pins [list $pin $limit]
    }
  }
  return $pins
}
# get_property gives the slew in the user's unit (ps), as report_check_types does
proc pin_slew {pin} {
  return [get_property [get_pins $pin] slew_max]
}
set sized 0
foreach entry [margin_pins] {
  lassign $entry pin limit
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    utl::warn FLW 992 "ECO: $pin is over 90% of its slew limit and its net has no single cell driver"
    continue
  }
  set inst [[sta::sta_to_db_pin [lindex $drivers 0]] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(\w+)$} $master -> kind drive vt]} {
    utl::warn FLW 993 "ECO: $pin is over 90% of its slew limit behind [$inst getName] ($master), not a buffer"
    continue
  }
  if {[$inst isDoNotTouch]} {
    utl::warn FLW 996 "ECO: $pin is over 90% of its slew limit behind [$inst getName], which is dont_touch"
    continue
  }
  set before [pin_slew $pin]
  foreach size {4f 6f 8 10 12f 16f} {
    regexp {\d+} $size step
    if {$step <= $drive || [[ord::get_db] findMaster ${kind}x${size}_ASAP7_75t_$vt] eq "NULL"} { continue }
    replace_cell [get_cells [$inst getName]] ${kind}x${size}_ASAP7_75t_$vt
    if {[pin_slew $pin] <= 0.8 * $limit} { break }
  }
  incr sized
  utl::info FLW 994 [format "ECO: %s %.1f ps of %.0f, driver %s %s to %s, now %.1f ps" $pin $before $limit \
    [$inst getName] $master [[$inst getMaster] getName] [pin_slew $pin]]
  if {[pin_slew $pin] > 0.9 * $limit} {
    utl::warn FLW 995 "ECO: $pin stays over 90% of its slew limit"
  }
}
utl::info FLW 980 "ECO: after sizing $sized drivers, [over_margin max_slew] pins over 90% of their slew\
  limit (changed nets by estimate)"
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
