# Reset, scan enable and scan data trees on the clock layers
# Their nets cross the block with no repeater that repair could add, and global
# routing put them on M2 and M3, where the reset reached the tiles 450 ps later
# than on the upper layers. Marked as clock nets, which they resemble (no
# register load, one driver, fixed buffers), they take the clock layers.
set tree_nets 0
set scan_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch]} {
    continue
  }
  if {[regexp {^(rst_n|scan_en)_(tile|u_tile)_} [$net getName]]} {
    $net setSigType CLOCK
    incr tree_nets
  } elseif {[regexp {^scan_in_\d+_(port|repeater|pin)_net$} [$net getName]]} {
    $net setSigType CLOCK
    incr scan_nets
  }
}
if {$tree_nets != 34} {
  utl::error FLW 974 "Found $tree_nets reset and scan enable tree nets, expected 34"
}
if {$scan_nets != 80} {
  utl::error FLW 978 "Found $scan_nets scan data nets to the tiles, expected 80"
}
