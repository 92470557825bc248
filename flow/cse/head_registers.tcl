# Broadcast driver and drain capture registers under the lower west tile

# The broadcast has to cross u_tile_r0c0's feedthrough and the channel within the
# same cycle, and the tile leaves the strip 180 ps from its clock to the
# ft_bcast_south pins. The upper row's drain leaves through ft_drain_south just as
# late. These registers are therefore placed here, before global placement, on
# legal sites right below the pins they serve, and set FIRM so that neither the
# global nor the detailed placer moves them. A region or a group is not used: the
# placer ignored the region, and the group made it diverge (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set head [$block findInst u_tile_r0c0]
if {$head eq "NULL"} {
  utl::error FLW 950 "No instance u_tile_r0c0"
}

# Registers found from the tile pins
# Back from a south input through buffers and inverters to its driver, and
# forward from a south output through at most two cells to its capture register.
proc register_of {iterm direction} {
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} { continue }
        if {$direction eq "back" && ![$other isOutputSignal]} { continue }
        if {$direction eq "forward" && ![$other isInputSignal]} { continue }
        if {[$master isSequential]} {
          lappend found $inst
          continue
        }
        if {$direction eq "back" && ![regexp {^(BUF|INV)} [$master getName]]} { continue }
        foreach pin [$inst getITerms] {
          set wanted [expr {$direction eq "back" ? [$pin isInputSignal] : [$pin isOutputSignal]}]
          if {$wanted && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    if {[info exists found]} {
      return $found
    }
    set nets $next
  }
  return {}
}

set targets [dict create]
set drivers {}
foreach {pattern direction} {bcast_south_* back ft_bcast_south_* back drain_south_* forward ft_drain_south_* forward} {
  set pins 0
  foreach iterm [$head getITerms] {
    # The collector leaves ft_drain_south_valid open, since both rows drain in step.
    if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"
        || [llength [[$iterm getNet] getITerms]] < 2} { continue }
    set registers [register_of $iterm $direction]
    if {[llength $registers] == 0} {
      utl::error FLW 951 "No strip register behind u_tile_r0c0/[[$iterm getMTerm] getName]"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach inst $registers {
      dict lappend targets $inst $pin_x
      if {$direction eq "back"} {
        lappend drivers $inst
      }
    }
    incr pins
  }
  utl::info FLW 952 "u_tile_r0c0/$pattern: $pins pins"
}

# Driver strength
# Besides its inverter to the tile pins, each broadcast register's QN feeds the
# replay logic and the next scan input. SDFHx1 left it a 156 ps slew and the
# broadcast 184 ps late at the pins, and repair leaves scan flops alone
# (DONT_USE_CELLS), so the drivers are taken to the x3 flop here.
foreach inst [lsort -unique $drivers] {
  set strong [regsub {^SDFHx[1-4]} [[$inst getMaster] getName] SDFHx3]
  if {![$inst swapMaster [[ord::get_db] findMaster $strong]]} {
    utl::error FLW 956 "Cannot make [$inst getName] a $strong"
  }
}

# Rows below the tile
# Only the rows within 4 um of the tile's lower edge are used, and every
# register keeps one free site on each side for its output inverter and for
# the buffers that repair may add.
set tile_bottom [[$head getBBox] yMin]
set depth [expr {round(4.0 * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $tile_bottom && [$box yMin] >= $tile_bottom - $depth} {
    lappend rows $row
  }
}
if {[llength $rows] == 0} {
  utl::error FLW 953 "No placement row within 4 um below u_tile_r0c0"
}

# Cells already placed in those rows (taps) are kept clear of.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$box yMax] <= $tile_bottom - $depth || [$box yMin] >= $tile_bottom} { continue }
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {occupied y x1 x2} {
  if {![dict exists $occupied $y]} { return 1 }
  foreach span [dict get $occupied $y] {
    lassign $span used1 used2
    if {$x1 < $used2 && $x2 > $used1} { return 0 }
  }
  return 1
}

# Placement, in order of pin position
# Each register takes the free site nearest the mean x of its pins, over the
# rows in reach, counting one row of depth like 2 um of sideways offset.
set order {}
dict for {inst xs} $targets {
  lappend order [list $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]]
}
set order [lsort -integer -index 1 $order]
set placed 0
set farthest 0.0
foreach entry $order {
  lassign $entry inst target
  set master [$inst getMaster]
  set width [$master getWidth]
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    set rank [expr {($tile_bottom - [$box yMax]) / [$box dy]}]
    set start [expr {[$box xMin] + round(double($target - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set x [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
      if {$x - $site < [$box xMin] || $x + $width + $site > [$box xMax]} { continue }
      if {[free_at $occupied $y [expr {$x - $site}] [expr {$x + $width + $site}]]} {
        set cost [expr {abs($x + $width / 2 - $target) + $rank * 2 * $dbu}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y [$row getOrient]]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 954 "No free site below u_tile_r0c0 for [$inst getName]"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  set distance [expr {double(abs($x + $width / 2 - $target) + ($tile_bottom - $y)) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
  incr placed
}
utl::info FLW 955 [format "%d broadcast and drain registers placed FIRM below u_tile_r0c0, farthest %.1f um from its pins" \
  $placed $farthest]
