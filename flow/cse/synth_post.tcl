# Tile-to-tile and feedthrough nets

# These nets join two tile pins and nothing else. The tiles own their timing, so
# they are set dont_touch here, before any repair can buffer or resize them.
set block [ord::get_db_block]
set tile_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} {
    continue
  }
  set on_tiles 1
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne "cse_tile"} {
      set on_tiles 0
    }
  }
  if {$on_tiles} {
    $net setDoNotTouch 1
    lappend tile_nets [$net getName]
  }
}

# Each row has three broadcast and three drain links, and the lower west tile
# passes one broadcast and one drain bus through, so 7 x (broadcast + drain) bits.
set master [[ord::get_db] findMaster cse_tile]
set link_bits 0
foreach mterm [$master getMTerms] {
  if {[regexp {^(bcast_east|drain_west)_} [$mterm getName]]} {
    incr link_bits
  }
}
set expected [expr {7 * $link_bits}]
if {[llength $tile_nets] != $expected} {
  error "cse: [llength $tile_nets] tile-to-tile nets found, $expected expected"
}
puts "cse: [llength $tile_nets] tile-to-tile and feedthrough nets set dont_touch"
