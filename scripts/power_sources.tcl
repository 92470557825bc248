# Feed points of the top's supplies for the drop analysis, printed as TOML
#
#   openroad -no_init -no_splash -exit scripts/power_sources.tcl  (ODB_FILE in the environment)
#
# The engine's supplies come down from the chip's bumps onto our M9 straps. We take one bump map
# for both rails: rows 28.89 um apart, VDD and VSS rows taking turns, so that each rail's bumps
# stand 43.2 um apart along a row and 57.8 um between its rows. Every bump has a 16 um square pad,
# and a strap of its net under the pad is fed at four points over 12 um of its length, which is
# how a pad spreads its current, rather than at a single point.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Strap centres on M9
proc strap_centres {block net_name dbu} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return [lsort -real -unique $centres]
}

# Bump map
set row_pitch [expr {$die_height / 8}]
set pad 16.0
set rows {VDD {} VSS {}}
for {set row 0} {$row < 8} {incr row} {
  set net [expr {$row % 2 == 0 ? "VDD" : "VSS"}]
  dict lappend rows $net [expr {($row + 0.5) * $row_pitch}]
}

foreach net {VDD VSS} {
  set straps [strap_centres $block $net $dbu]
  if {[llength $straps] < 4} {
    error "power_sources: $net has [llength $straps] M9 straps"
  }
  set first [expr {$net eq "VDD" ? 0 : 1}]
  set points {}
  set pads 0
  foreach y [dict get $rows $net] {
    for {set index $first} {$index < [llength $straps]} {incr index 2} {
      set x [lindex $straps $index]
      if {$x - $pad / 2 < 0 || $x + $pad / 2 > $die_width} { continue }
      incr pads
      foreach step {-6 -2 2 6} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
      }
    }
  }
  puts "# $net: $pads pads, [llength $points] feed points"
  puts "sources.$net = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
