# Feed points of the top's supplies for the drop analysis, printed as TOML
#
#   openroad -no_init -no_splash -exit scripts/power_sources.tcl  (ODB_FILE in the environment)
#
# The engine's supplies come down from the chip's bumps onto our M9 straps. We take one bump map
# for both rails: rows 28.89 um apart, VDD and VSS rows taking turns, with a bump every 43.2 um
# along a row and the VSS rows shifted by half of that. Each rail's bumps therefore stand 43.2 um
# apart along a row and 57.8 um between its rows. Every bump has a 16 um square pad, and each
# strap of its net under the pad is fed at four points over 12 um of its length, which is how a
# pad spreads its current, rather than at a single point.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Strap centres and widths on M9
proc straps {block net_name dbu} {
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box xMax] - [$box xMin]) / double($dbu)}]]
    }
  }
  return [lsort -real -index 0 -unique $found]
}

# Bump map
set row_pitch [expr {$die_height / 8}]
set bump_pitch 43.2
set pad 16.0

foreach net {VDD VSS} {
  set net_straps [straps $block $net $dbu]
  if {[llength $net_straps] < 4} {
    error "power_sources: $net has [llength $net_straps] M9 straps"
  }
  set first_row [expr {$net eq "VDD" ? 0 : 1}]
  set shift [expr {$net eq "VDD" ? 0.5 : 1.0}]
  set points {}
  set pads 0
  for {set row $first_row} {$row < 8} {incr row 2} {
    set y [expr {($row + 0.5) * $row_pitch}]
    for {set x [expr {$shift * $bump_pitch}]} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      set fed 0
      foreach strap $net_straps {
        lassign $strap centre width
        if {abs($centre - $x) > ($pad - $width) / 2} { continue }
        incr fed
        foreach step {-6 -2 2 6} {
          lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $step}]]
        }
      }
      if {$fed == 0} {
        error "power_sources: the $net pad at $x $y um lies over none of its straps"
      }
      incr pads
    }
  }
  puts "# $net: $pads pads, [llength $points] feed points"
  puts "sources.$net = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
