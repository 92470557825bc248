# Reset, scan enable and scan data trees to the tiles
# Left to repair, each of rst_n and scan_en reached the tiles through a few buffers strung
# along the strip, and the upper tiles saw edges of up to 220 ps. Each net instead gets an
# H-tree of its own: a root at the top of the strip in the middle, a repeater halfway to
# each side, a side buffer halfway up each of the two outer channels, a branch buffer at
# each end of those channels, and a pin buffer just below every tile pin. Every pin is five
# buffers from its source and each level is equally far from the ones it drives, so the
# arrivals stay close and the edge at the pin is short. The tree nets are kept out of
# later repair.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Floorplan by query
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cse_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  utl::error FLW 970 "Expected 8 tiles, found [llength $tiles]"
}
set lower_bottom [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
set lower_row {}
set upper_row {}
foreach tile $tiles {
  if {[[$tile getBBox] yMin] == $lower_bottom} {
    lappend lower_row $tile
  } else {
    lappend upper_row $tile
  }
}
set by_x {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}}
set lower_row [lsort -command $by_x $lower_row]
set upper_row [lsort -command $by_x $upper_row]
set upper_bottom [[[lindex $upper_row 0] getBBox] yMin]

set branch_x {}
foreach {west east} $lower_row {
  lappend branch_x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
set center_x [expr {([lindex $branch_x 0] + [lindex $branch_x end]) / 2}]

# Pin buffers sit a micron below the tile edge and four microns east of the pin, clear of
# the clock pin buffer that the tree step puts straight below clk.
set pin_offset_x [expr {4 * $dbu}]
set pin_offset_y [expr {1 * $dbu}]
set branch_offset_y [expr {3 * $dbu}]
set root_y [expr {$lower_bottom - $branch_offset_y}]
set side_y [expr {($lower_bottom + $upper_bottom) / 2}]

proc tree_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 971 "No cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::tile_tree_nets $output
  return $output
}

# Source of a tile pin
# The walk goes up through buffers that placement added and stops at the first cell that is
# not one, or at a port buffer, whose output net is then the source.
proc pin_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      return $net
    }
    set net $input
  }
}

# A net left with only its driver loses it, and so on up a chain of buffers, short of the source
proc drop_if_idle {net source} {
  if {$net eq $source || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  drop_if_idle $input $source
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ::tile_tree_nets {}
foreach pin {rst_n scan_en} {
  # One source for all eight pins
  set source ""
  foreach tile $tiles {
    set tile_source [pin_source [$tile findITerm $pin]]
    if {$source eq ""} {
      set source $tile_source
    } elseif {$tile_source ne $source} {
      utl::error FLW 972 "$pin of [$tile getName] comes from [$tile_source getName], the others from [$source getName]"
    }
  }

  # The tile pins leave their nets, and buffers left driving nothing go
  foreach tile $tiles {
    set iterm [$tile findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    drop_if_idle $old_net $source
  }

  # A source that served the tiles alone gives way to the net above its buffer
  while {![llength [$source getBTerms]] && [llength [$source getITerms]] == 1} {
    set inst [[lindex [$source getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $source
    set source $input
  }
  set source_name [$source getName]

  # The register behind the source moves next to the root
  # Left where placement put it, at the west end of the strip, the reset register's net
  # took 90 ps to reach the root. The inverters and buffers between its output and the
  # source move with it.
  set moved {}
  set net $source
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set moved {}
      break
    }
    lappend moved $driver
    set master [[$driver getMaster] getName]
    if {![string match INV* $master] && ![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach inst $moved {
    $inst setLocation [expr {$center_x - 4 * $dbu}] [expr {$root_y - 2 * $dbu}]
    $inst setPlacementStatus PLACED
  }

  # Root, halfway repeaters, sides, branches and pin buffers
  # The halfway repeaters split the root net, which would otherwise carry about 400 um of
  # wire to the two sides.
  set root_net [tree_buffer ${pin}_tile_root BUFx16f_ASAP7_75t_L $center_x $root_y $source]
  foreach x $branch_x side {west east} {
    set half_net [tree_buffer ${pin}_tile_half_$side BUFx12f_ASAP7_75t_L [expr {($center_x + $x) / 2}] \
                    $root_y $root_net]
    set side_net [tree_buffer ${pin}_tile_side_$side BUFx12f_ASAP7_75t_L $x $side_y $half_net]
    set columns {0 1}
    if {$side eq "east"} {
      set columns {2 3}
    }
    foreach row {lower upper} {
      set row_bottom [[[lindex [set ${row}_row] 0] getBBox] yMin]
      set branch_net [tree_buffer ${pin}_tile_branch_${row}_$side BUFx12f_ASAP7_75t_L $x \
                        [expr {$row_bottom - $branch_offset_y}] $side_net]
      foreach column $columns {
        set tile [lindex [set ${row}_row] $column]
        set iterm [$tile findITerm $pin]
        set pin_x [lindex [pin_center $iterm] 0]
        set leaf_net [tree_buffer ${pin}_[$tile getName] BUFx4f_ASAP7_75t_L [expr {$pin_x + $pin_offset_x}] \
                        [expr {$row_bottom - $pin_offset_y}] $branch_net]
        $iterm connect $leaf_net
      }
    }
  }
  utl::info FLW 973 "$pin: tree from $source_name to the 8 tile pins, 17 buffers, [llength $moved] driving cells moved"
}

# Scan data to the tiles
# Each tile chain ran from its port to the tile pin through one buffer, and the long
# unbuffered routes left edges of up to 372 ps at the upper tiles' pins at SS. The tile view
# assumes an ideal edge there, so it came out up to 50 ps optimistic. Every chain now gets
# its own buffer at the port, a repeater at the top of the strip below the pin when it
# serves the upper row, and a pin buffer just below the tile pin. Note that the global
# router takes the repeater's net up the nearest vertical channel rather than over the
# lower tile, which leaves about 200 ps at the upper pin buffers' inputs. Pin buffers sit
# two microns below the tile edge, clear of the reset and scan enable pin buffers.
set core [$block getCoreArea]
set scan_pin_offset_y [expr {2 * $dbu}]
set scan_port_y [expr {[$core yMin] + 1 * $dbu}]
set scan_repeater_y [expr {$lower_bottom - $branch_offset_y}]
set chains 0
set scan_cells 0
set removed 0
foreach row {lower upper} {
  foreach tile [set ${row}_row] {
    set row_bottom [[$tile getBBox] yMin]
    for {set chain 0} {$chain < 4} {incr chain} {
      set iterm [$tile findITerm "scan_in\[$chain\]"]
      set source [pin_source $iterm]
      $iterm disconnect

      # The old buffers go, back to the port
      while {![llength [$source getBTerms]]} {
        set drivers [lmap other [$source getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
        if {[llength [$source getITerms]] != 1 || [llength $drivers] != 1} {
          utl::error FLW 975 "[$tile getName]/scan_in\[$chain\] shares [$source getName] with other cells"
        }
        set inst [[lindex $drivers 0] getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $source
        set source $input
        incr removed
      }
      set bterms [$source getBTerms]
      if {[llength $bterms] != 1 || [llength [$source getITerms]]} {
        utl::error FLW 976 "[$tile getName]/scan_in\[$chain\] does not come straight from a port"
      }
      set port [lindex $bterms 0]
      set port_box [[lindex [$port getBPins] 0] getBBox]
      set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
      set index [regsub -all {[^0-9]} [$port getName] ""]

      # Port buffer, repeater and pin buffer
      set pin_x [lindex [pin_center $iterm] 0]
      set net [tree_buffer scan_in_${index}_port BUFx6f_ASAP7_75t_L $port_x $scan_port_y $source]
      if {$row eq "upper"} {
        set net [tree_buffer scan_in_${index}_repeater BUFx6f_ASAP7_75t_L $pin_x $scan_repeater_y $net]
        incr scan_cells
      }
      set net [tree_buffer scan_in_${index}_pin BUFx4f_ASAP7_75t_L $pin_x \
                 [expr {$row_bottom - $scan_pin_offset_y}] $net]
      $iterm connect $net
      incr scan_cells 2
      incr chains
    }
  }
}
utl::info FLW 977 "scan_in: $chains tile chains buffered, $scan_cells buffers added, $removed removed"

foreach net $::tile_tree_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
global_connect
