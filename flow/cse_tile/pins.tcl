# Tile pins
# West and east twins share a y, and the north feedthrough pins share the x of their south twins,
# so the eight tiles line up across every channel. Vertical edges use M4 and horizontal edges M5,
# each pin on a track, and pins of a bus sit six tracks apart.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set pin_step 6
set pin_length 0.192

set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]

proc nearest_track {tracks microns} {
    set target [ord::microns_to_dbu $microns]
    set best 0
    for {set i 1} {$i < [llength $tracks]} {incr i} {
        if {abs([lindex $tracks $i] - $target) < abs([lindex $tracks $best] - $target)} {
            set best $i
        }
    }
    return $best
}

proc track_position {tracks index} {
    if {$index < 0 || $index >= [llength $tracks]} {
        utl::error FLW 910 "Pin track $index lies outside the die"
    }
    return [ord::dbu_to_microns [lindex $tracks $index]]
}

proc bus_bits {prefix bits} {
    set names {}
    for {set bit 0} {$bit < $bits} {incr bit} {
        lappend names "${prefix}_data\[$bit\]"
    }
    lappend names ${prefix}_valid
    if {[string match *bcast* $prefix]} {
        lappend names ${prefix}_config ${prefix}_last
    }
    return $names
}

# West and east edges
# The broadcast sits above the middle of the edge and the drain below it.
set bcast_first [expr {[nearest_track $m4_tracks [expr {0.62 * $height}]] - 33 * $pin_step}]
set drain_first [expr {[nearest_track $m4_tracks [expr {0.28 * $height}]] - 16 * $pin_step}]

foreach {first west east bits} [list \
        $bcast_first bcast_west bcast_east 64 \
        $drain_first drain_west drain_east 32] {
    set index $first
    foreach west_pin [bus_bits $west $bits] east_pin [bus_bits $east $bits] {
        set y [track_position $m4_tracks $index]
        place_pin -pin_name $west_pin -layer M4 -location [list 0 $y] \
            -pin_size [list $pin_length 0.024] -force_to_die_boundary
        place_pin -pin_name $east_pin -layer M4 -location [list $width $y] \
            -pin_size [list $pin_length 0.024] -force_to_die_boundary
        incr index $pin_step
    }
}

# South and north edges
# From west to east: drain pairs, broadcast pairs, clk at the middle, then reset, scan enable,
# tile number and scan chains. In a pair the feedthrough pin lies half a step east of the tile's
# own pin, so the strip reaches both from one net, and its north twin stands straight above the
# tile's own south pin.
set clock_index [nearest_track $m5_tracks [expr {$width / 2}]]
set bcast_first [expr {$clock_index - 2 * $pin_step - 67 * $pin_step}]
set drain_first [expr {$bcast_first - 2 * $pin_step - 33 * $pin_step}]

foreach {first prefix bits} [list $drain_first drain 32 $bcast_first bcast 64] {
    set index $first
    set pairs [list [bus_bits ${prefix}_south $bits] [bus_bits ft_${prefix}_south $bits] \
        [bus_bits ft_${prefix}_north $bits]]
    foreach tile_pin [lindex $pairs 0] south_pin [lindex $pairs 1] north_pin [lindex $pairs 2] {
        set x [track_position $m5_tracks $index]
        set x_feedthrough [track_position $m5_tracks [expr {$index + $pin_step / 2}]]
        place_pin -pin_name $tile_pin -layer M5 -location [list $x 0] \
            -pin_size [list 0.024 $pin_length] -force_to_die_boundary
        place_pin -pin_name $south_pin -layer M5 -location [list $x_feedthrough 0] \
            -pin_size [list 0.024 $pin_length] -force_to_die_boundary
        place_pin -pin_name $north_pin -layer M5 -location [list $x $height] \
            -pin_size [list 0.024 $pin_length] -force_to_die_boundary
        incr index $pin_step
    }
}

set control_pins [list clk {} {} rst_n scan_en {tile_id[0]} {tile_id[1]} {tile_id[2]}]
for {set chain 0} {$chain < 4} {incr chain} {
    lappend control_pins {} "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set index $clock_index
foreach pin $control_pins {
    if {$pin ne ""} {
        place_pin -pin_name $pin -layer M5 -location [list [track_position $m5_tracks $index] 0] \
            -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    }
    incr index $pin_step
}

# Every signal port must now be placed
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} { continue }
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 911 "Port [$port getName] has no place on the tile's edge"
    }
}
