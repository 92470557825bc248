# Placement report of the cse top for one mode (CSE_MODE func or shift)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CSE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(CSE_MODE)
puts "cse placement report, mode $mode"

# Slack
foreach {corner side check} {slow max setup fast min hold} {
  set worst [sta::worst_slack -corner $corner -$side]
  set total [sta::total_negative_slack -corner $corner -$side]
  puts [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $check $worst $total]
}

# Named paths
proc worst_path {title args} {
  puts "\n$title"
  report_checks {*}$args -format end -group_path_count 1
  report_checks {*}$args -fields {slew cap input_pins} -digits 1
}

if {$mode eq "func"} {
  worst_path "Broadcast to the lower row head" -corner slow -path_delay max \
    -through [get_pins u_tile_r0c0/bcast_south_*]
  worst_path "Broadcast through the feedthrough to the upper row head" -corner slow -path_delay max \
    -through [get_pins u_tile_r0c0/ft_bcast_north_*] -to [get_pins u_tile_r1c0/bcast_south_*]
  worst_path "Upper row drain through the feedthrough" -corner slow -path_delay max \
    -through [get_pins u_tile_r0c0/ft_drain_south_*]
  worst_path "Input stream" -corner slow -path_delay max -from [get_ports {s_axis_t*}]
  worst_path "Input stream ready" -corner slow -path_delay max -to [get_ports s_axis_tready]
  worst_path "Output stream" -corner slow -path_delay max -to [get_ports {m_axis_t*}]
  worst_path "Output stream ready" -corner slow -path_delay max -from [get_ports m_axis_tready]
  worst_path "Particle bank read" -corner slow -path_delay max \
    -from [get_cells {u_particle_ram_a/u_ram u_particle_ram_b/u_ram}]
  worst_path "Result bank read" -corner slow -path_delay max \
    -from [get_cells {u_result_ram_a/u_ram u_result_ram_b/u_ram}]
}
worst_path "Worst setup" -corner slow -path_delay max
worst_path "Worst hold" -corner fast -path_delay min

# Tile-to-tile nets
# Every dont_touch net but those of the reset, scan enable and scan data trees must
# still join exactly two tile pins and nothing else.
set tile_nets 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [regexp {^(rst_n|scan_en|scan_in)_} [$net getName]]} {
    continue
  }
  set masters [lsort -unique [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]]
  if {[llength [$net getITerms]] != 2 || $masters ne "cse_tile"} {
    error "cse: tile-to-tile net [$net getName] now reaches $masters"
  }
  incr tile_nets
}
puts "\ncse: $tile_nets tile-to-tile nets, none with a top-level cell"

# Broadcast driver and drain capture
# Distance from each strip cell on these nets to the lower west tile's pin.
set head [$block findInst u_tile_r0c0]
foreach {prefix role} {bcast_south_ driver ft_bcast_south_ driver drain_south_ load ft_drain_south_ load} {
  set distances {}
  foreach iterm [$head getITerms] {
    if {![string match $prefix* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $head} {
        continue
      }
      set box [[$other getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend distances [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    }
  }
  if {[llength $distances] == 0} {
    error "cse: nothing on u_tile_r0c0/$prefix*"
  }
  puts [format "%s* %s: %d cells, mean %.1f um, farthest %.1f um from the pin" $prefix $role \
    [llength $distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
}

# Strip side of the head budgets
# The tile gives the strip 180 ps from its clock to ft_bcast_south, and 180 ps
# from ft_drain_south to the capture registers, setup included. Clocks are
# still ideal here, so the clock edge is at 0 and the capture edge at the period.
if {$mode eq "func"} {
  set limit 180.0
  set worst_arrival 0.0
  set worst_slew 0.0
  foreach pin [get_pins {u_tile_r0c0/bcast_south_* u_tile_r0c0/ft_bcast_south_*}] {
    foreach edge {rise fall} {
      set worst_arrival [expr {max($worst_arrival, [get_property $pin arrival_max_$edge])}]
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_$edge])}]
    }
  }
  puts [format "\nbroadcast at u_tile_r0c0 south pins: latest %.1f ps (limit %.0f), slew %.1f ps" \
    $worst_arrival $limit $worst_slew]

  set capture_edge [expr {[get_property [get_clocks clk] period] - 30.0}]
  set worst_used 0.0
  set worst_drain "no path"
  foreach pin [get_pins {u_tile_r0c0/drain_south_* u_tile_r0c0/ft_drain_south_*}] {
    set path [find_timing_paths -through $pin -path_delay max]
    if {$path eq ""} { continue }
    set points [get_property $path points]
    set at_pin {}
    foreach point $points {
      if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
        set at_pin [get_property $point arrival]
      }
    }
    set used [expr {$capture_edge - [get_property $path slack] - $at_pin}]
    if {$used > $worst_used} {
      set worst_used $used
      set worst_drain "[get_full_name $pin] to [get_full_name [get_property [lindex $points end] pin]]"
    }
  }
  puts [format "drain from u_tile_r0c0 south pins to capture: %.1f ps with setup (limit %.0f), %s" \
    $worst_used $limit $worst_drain]
}

# Reset, scan enable and scan data at the tile pins
puts ""
foreach name {rst_n scan_en scan_in[*]} {
  foreach pin [get_pins u_tile_*/$name] {
    set slew 0.0
    set arrival 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [get_property $pin slew_max_$edge])}]
      set arrival [expr {max($arrival, [get_property $pin arrival_max_$edge])}]
    }
    puts [format "%s: slew %.1f ps, latest arrival %.1f ps" [get_full_name $pin] $slew $arrival]
  }
}

# Channels between tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cse_tile"} {
    dict set tiles [$inst getName] [$inst getBBox]
  }
}
foreach row {0 1} {
  for {set column 0} {$column < 3} {incr column} {
    set west [dict get $tiles u_tile_r${row}c$column]
    set east [dict get $tiles u_tile_r${row}c[expr {$column + 1}]]
    puts [format "channel r%dc%d-c%d: %.3f um" $row $column [expr {$column + 1}] \
      [expr {double([$east xMin] - [$west xMax]) / $dbu}]]
  }
}
for {set column 0} {$column < 4} {incr column} {
  set lower [dict get $tiles u_tile_r0c$column]
  set upper [dict get $tiles u_tile_r1c$column]
  puts [format "channel c%d r0-r1: %.3f um" $column [expr {double([$upper yMin] - [$lower yMax]) / $dbu}]]
}

# Strip utilization
# Row area below the lower tile row, against the standard cells placed there.
set strip_top [[dict get $tiles u_tile_r0c0] yMin]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top} {
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
}
set cell_area 0.0
set cells 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $strip_top} {
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
    incr cells
  } else {
    incr outside
  }
}
puts [format "strip: %d cells, %.1f um2 of cells in %.1f um2 of rows, utilization %.1f%%" \
  $cells [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]
puts "cells in the channels above the strip: $outside"

check_placement -verbose
