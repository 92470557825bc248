# Setup margin on the port paths, by threshold-voltage swap on the routed top
#
# The port budgets count from the mean clock arrival at the registers. This session takes that
# arrival from the strip's registers and the tile views; flat timing across both levels takes
# it over every register of both levels, which lay 2 ps later in the clean build (r3d), where
# the one input path m_axis_tready -> u_streamer/skid_data[0] read +1.6 ps here and -0.42 ps
# flat. Repair at a zero margin leaves port paths at the edge of that difference, so the ECO
# round keeps port_setup_margin ps on every path from an input port or to an output port.
#
# The cells of such a path (not its hold buffers, which are there for their delay, and not
# registers, clock-tree or dont_touch cells) go to the SLVT flavour of the same cell. In this
# kit the flavours share one footprint and every pin shape, and differ only in the threshold
# layer, so no wire changes and nothing is routed again. A swap that takes the worst fast-corner
# hold slack through the cell below port_hold_floor ps (or lower than it was, where it was
# already below) is undone.

namespace eval cse_eco {
  variable port_setup_margin 10.0
  variable port_hold_floor 10.0
  variable rounds 6
}

# Worst slack through a pin, in ps; a large figure where no constrained path runs through it.
# A path end from find_timing_paths lives only until its next call, so every figure is read at once.
proc cse_eco::worst_through {pin side} {
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return 1e6 }
  return [get_property [lindex $ends 0] slack]
}

# Port paths under the margin, worst first: {slack start end {driver pins on the path}}
proc cse_eco::port_paths {margin} {
  set paths {}
  foreach direction {from to} {
    set ports [expr {$direction eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach end [find_timing_paths -$direction $ports -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      set drivers {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} { continue }
        lappend drivers [get_full_name $pin]
      }
      lappend paths [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] $drivers]
    }
  }
  return [lsort -real -index 0 $paths]
}

proc cse_eco::report_paths {paths} {
  foreach path [lrange $paths 0 9] {
    lassign $path slack start end
    utl::info FLW 985 [format "ECO:   %8.2f ps %s -> %s" $slack $start $end]
  }
}

proc cse_eco::dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Returns the number of cells swapped; writes one line per swap and per undone swap to the log
proc cse_eco::port_margin {} {
  variable port_setup_margin
  variable port_hold_floor
  variable rounds
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tried [dict create]
  set swapped 0
  set undone 0
  set paths [port_paths $port_setup_margin]
  utl::info FLW 984 "ECO: [llength $paths] port paths under $port_setup_margin ps of setup slack before the swap"
  report_paths $paths
  for {set round 1} {$round <= $rounds && [llength $paths] > 0} {incr round} {
    set swapped_in_round 0
    foreach path $paths {
      foreach pin_name [lindex $path 3] {
        set pin [get_pins $pin_name]
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $tried $name]} { continue }
        dict set tried $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} { continue }
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isSequential] || [$master getType] ne "CORE"} { continue }
        if {[regexp {(^|/)hold[0-9]+$} $name]} { continue }
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} { continue }
        set target_name ${stem}SL
        set target [$db findMaster $target_name]
        if {$target eq "NULL" || [dont_use $target_name]} { continue }
        if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} { continue }
        set hold_before [worst_through $pin min]
        $inst swapMaster $target
        set hold_after [worst_through $pin min]
        if {$hold_after < $port_hold_floor && $hold_after < $hold_before} {
          $inst swapMaster $master
          incr undone
          utl::info FLW 986 [format "ECO: undone %s %s -> %s, hold %.2f -> %.2f ps" \
            $name $master_name $target_name $hold_before $hold_after]
          continue
        }
        incr swapped
        incr swapped_in_round
        utl::info FLW 987 [format "ECO: %s %s -> %s, hold %.2f -> %.2f ps" \
          $name $master_name $target_name $hold_before $hold_after]
      }
    }
    set paths [port_paths $port_setup_margin]
    utl::info FLW 988 "ECO: round $round swapped $swapped_in_round cells, [llength $paths] port paths still under $port_setup_margin ps"
    if {$swapped_in_round == 0} { break }
  }
  report_paths $paths
  foreach direction {from to} {
    set ports [expr {$direction eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach end [find_timing_paths -$direction $ports -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      utl::info FLW 990 [format "ECO: worst path %s a port %.2f ps (%s -> %s)" $direction \
        [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  utl::info FLW 989 "ECO: $swapped cells to SLVT on port paths, $undone swaps undone for hold"
  return $swapped
}
