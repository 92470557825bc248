# Tiles, SRAMs, keep-outs and south-edge pins of the cse top

source $::env(CSE_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Tiles
set tile_master [[ord::get_db] findMaster cse_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set outline [cse_outline::compute $tile_width $tile_height]

set tiles [instances_of cse_tile]
set tile_names [lmap inst $tiles {$inst getName}]
if {$tile_names ne [lsort [dict keys [dict get $outline tiles]]]} {
  error "cse: tile instances are {$tile_names}, not u_tile_r0c0 .. u_tile_r1c3"
}
foreach inst $tiles {
  place_fixed $inst {*}[dict get $outline tiles [$inst getName]] R0
}
lassign [dict get $outline channel] channel_x channel_y
puts [format "cse: tile %.3f x %.3f um, channels %.3f um (vertical) and %.3f um (horizontal)" \
  $tile_width $tile_height $channel_x $channel_y]

# Feedthrough alignment
# The upper row reaches the strip through the lower west tile, so each head input
# of u_tile_r1c0 must sit straight above its feedthrough output on u_tile_r0c0.
set lower [$block findInst u_tile_r0c0]
set upper [$block findInst u_tile_r1c0]
set aligned 0
foreach {upper_prefix lower_prefix} {bcast_south_ ft_bcast_north_ drain_south_ ft_drain_north_} {
  foreach mterm [$tile_master getMTerms] {
    set name [$mterm getName]
    if {![string match ${upper_prefix}* $name]} {
      continue
    }
    set twin $lower_prefix[string range $name [string length $upper_prefix] end]
    set upper_box [[$upper findITerm $name] getBBox]
    set lower_box [[$lower findITerm $twin] getBBox]
    if {[$upper_box xMin] != [$lower_box xMin] || [$upper_box xMax] != [$lower_box xMax]} {
      error "cse: u_tile_r1c0/$name is not above u_tile_r0c0/$twin"
    }
    incr aligned
  }
}
puts "cse: $aligned feedthrough pins aligned across the horizontal channel"

# SRAM banks
# Each pair stands on either side of its own logic, the west bank mirrored so
# that both pin edges face the gap. The particle pair sits under tile column 1,
# the result pair under the channel between columns 2 and 3.
set sram_y 4.32
lassign [dict get $outline tiles u_tile_r0c1] column1_x
lassign [dict get $outline tiles u_tile_r0c3] column3_x
set particle_center [expr {$column1_x + $tile_width / 2}]
set result_center [expr {$column3_x - $channel_x / 2}]
set gaps {}
foreach {kind master_name center gap} [list \
  particle fakeram_256x64 $particle_center 56.16 \
  result fakeram7_64x256 $result_center 80.352] {
  set banks [instances_of $master_name]
  set names [lmap inst $banks {$inst getName}]
  if {$names ne [list u_${kind}_ram_a/u_ram u_${kind}_ram_b/u_ram]} {
    error "cse: $master_name instances are {$names}"
  }
  set master [[ord::get_db] findMaster $master_name]
  set bank_width [expr {double([$master getWidth]) / $dbu}]
  set west_x [cse_outline::snap_down [expr {$center - $gap / 2 - $bank_width}] $cse_outline::grid_x]
  set east_x [cse_outline::snap_up [expr {$west_x + $bank_width + $gap}] $cse_outline::grid_x]
  place_fixed [lindex $banks 0] $west_x $sram_y MY
  place_fixed [lindex $banks 1] $east_x $sram_y R0
  dict set gaps $kind [list [expr {$west_x + $bank_width}] $east_x $bank_width]
  puts [format "cse: %s banks at x %.3f and %.3f, logic gap %.3f um" $kind $west_x $east_x \
    [expr {$east_x - $west_x - $bank_width}]]
}

# SRAM keep-outs
# Rows are cut around every macro by the tapcell step. Along the pin edge a soft
# blockage keeps global placement out for a further 4.32 um, to leave the router
# room to escape the closely spaced M4 pins. Legalization and repair may still use
# it, which is where the hold buffers on the SRAM inputs should go.
set pin_keepout 4.32
foreach inst [concat [instances_of fakeram_256x64] [instances_of fakeram7_64x256]] {
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $x2 $y1 [expr {$x2 + $pin_keepout}] $y2] -soft
  } else {
    create_blockage -region [list [expr {$x1 - $pin_keepout}] $y1 $x1 $y2] -soft
  }
}

# South-edge pins
# Groups follow the strip's data flow from west to east. Every tile chain's
# scan_in and scan_out sit under its own column, to keep the functional-mode
# path from the chain end to its pin short.
proc chain_pins {direction columns} {
  set names {}
  foreach column $columns {
    foreach row {0 1} {
      set tile [expr {4 * $row + $column}]
      for {set bit 0} {$bit < 4} {incr bit} {
        lappend names "${direction}\[[expr {4 * $tile + $bit}]\]"
      }
    }
  }
  return $names
}

proc bus_pins {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Pins of one group are spread evenly on M5 tracks between x1 and x2.
proc place_group {names x1 x2} {
  set track 0.048
  set offset 0.012
  set count [llength $names]
  set pitch [expr {floor(($x2 - $x1) / $count / $track) * $track}]
  if {$pitch < 4 * $track} {
    error "cse: $count pins do not fit between $x1 and $x2 um"
  }
  set start [expr {$x1 + ($x2 - $x1 - ($count - 1) * $pitch) / 2}]
  set start [expr {$offset + round(($start - $offset) / $track) * $track}]
  foreach name $names {
    if {[get_ports -quiet $name] eq ""} {
      error "cse: no port $name"
    }
    place_pin -pin_name $name -layer M5 -location [list $start 0.12] -pin_size {0.024 0.24}
    set start [expr {$start + $pitch}]
  }
}

set core_x1 [lindex [dict get $outline core] 0]
set core_x2 [lindex [dict get $outline core] 2]
lassign [dict get $gaps particle] particle_x1 particle_x2 particle_width
lassign [dict get $gaps result] result_x1 result_x2 result_width
set particle_west [expr {$particle_x1 - $particle_width}]
set particle_east [expr {$particle_x2 + $particle_width}]
set result_west [expr {$result_x1 - $result_width}]
set result_east [expr {$result_x2 + $result_width}]
set clearance 3.0

set west_group [concat [chain_pins scan_in 0] {scan_in[32] scan_in[33] scan_in[34] scan_in[35] rst_n scan_en} \
  {scan_out[32] scan_out[33] scan_out[34] scan_out[35]} [chain_pins scan_out 0]]
place_group $west_group [expr {$core_x1 + $clearance}] [expr {$particle_west - $clearance}]

set input_stream [concat [bus_pins s_axis_tdata 64] {s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}]
set split [expr {$particle_x1 + 0.75 * ($particle_x2 - $particle_x1)}]
place_group $input_stream [expr {$particle_x1 + $clearance}] $split
place_group [concat [chain_pins scan_in 1] [chain_pins scan_out 1]] $split [expr {$particle_x2 - $clearance}]

set middle [expr {($particle_east + $result_west) / 2}]
place_group {clk} [expr {$middle - 1}] [expr {$middle + 1}]
place_group [concat [chain_pins scan_in 2] [chain_pins scan_out 2]] \
  [expr {$middle + $clearance}] [expr {$result_west - $clearance}]

set output_stream [concat [bus_pins m_axis_tdata 64] {m_axis_tlast m_axis_tvalid m_axis_tready}]
place_group $output_stream [expr {$result_x1 + $clearance}] [expr {$result_x2 - $clearance}]
place_group [concat [chain_pins scan_in 3] [chain_pins scan_out 3]] \
  [expr {$result_east + $clearance}] [expr {$core_x2 - $clearance}]

set unplaced [lmap bterm [$block getBTerms] {
  expr {[llength [$bterm getBPins]] == 0 ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "cse: ports left unplaced: $unplaced"
}
