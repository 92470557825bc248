# Clock arrival at the strip's registers and the tiles' registers

# Latency inside the tile, from its Liberty view for the scene's corner
proc tile_internal_latency {scene} {
  set files [expr {$scene eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  set view [lsearch -inline -glob $files */cse_tile_*.lib]
  if {$view eq ""} {
    utl::error FLW 980 "No tile view among the $scene libraries"
  }
  set text [read [set channel [open $view]]]
  close $channel
  if {![regexp {pin\("clk"\)\s*\{.*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
        $text -> latency]} {
    utl::error FLW 981 "No max_clock_tree_path on clk in $view"
  }
  return $latency
}

proc strip_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

proc tile_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "cse_tile"} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean late arrival at the strip's registers and at the tiles' registers in
# each scene, for the balance loop
proc clock_balance {} {
  set strip_pins [strip_clock_pins]
  set tiles [tile_names]
  set result {}
  foreach scene {slow fast} {
    set inside [tile_internal_latency $scene]
    set strip [mean [lmap pin $strip_pins {scene_arrival $scene $pin}]]
    set tile [mean [lmap name $tiles {expr {[scene_arrival $scene $name/clk] + $inside}}]]
    lappend result $scene $strip $tile
  }
  return $result
}

# Late rising arrival in one scene
proc scene_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 982 "No rising clock arrival at $pin in $scene: $text"
  }
  return $late
}

# Insertion and skew over the strip's registers and the tiles' registers, the
# latter as each tile's clk pin plus the latency that its view gives. The
# registers inside a tile are not seen one by one here.
proc clock_report {} {
  set tiles [tile_names]
  set strip_pins [strip_clock_pins]
  foreach scene {slow fast} {
    set inside [tile_internal_latency $scene]
    set strip [lmap pin $strip_pins {scene_arrival $scene $pin}]
    set strip_min [tcl::mathfunc::min {*}$strip]
    set strip_max [tcl::mathfunc::max {*}$strip]
    set strip_mean [mean $strip]
    puts [format "clock %s: %d strip registers, arrival %.1f to %.1f ps, mean %.1f ps" \
      $scene [llength $strip] $strip_min $strip_max $strip_mean]
    set all $strip
    foreach tile $tiles {
      set pin [scene_arrival $scene $tile/clk]
      set arrival($tile) [expr {$pin + $inside}]
      lappend all $arrival($tile)
      puts [format "clock %s: %s clk pin %.1f ps, with %.1f ps inside %.1f ps" $scene $tile $pin $inside $arrival($tile)]
    }
    set insertion [tcl::mathfunc::max {*}$all]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
    puts [format "clock %s: insertion %.1f ps (limit 595), skew %.1f ps (limit 100)" $scene $insertion $skew]
    set neighbours {}
    foreach tile $tiles {
      regexp {r(\d)c(\d)} $tile -> row column
      set east u_tile_r${row}c[expr {$column + 1}]
      if {[info exists arrival($east)]} {
        lappend neighbours [list $tile $east [expr {abs($arrival($tile) - $arrival($east))}]]
      }
      if {$row == 0 && [info exists arrival(u_tile_r1c$column)]} {
        lappend neighbours [list $tile u_tile_r1c$column [expr {abs($arrival($tile) - $arrival(u_tile_r1c$column))}]]
      }
      if {$column == 0} {
        lappend neighbours [list strip $tile [expr {abs($strip_mean - $arrival($tile))}]]
      }
    }
    set worst [lindex [lsort -real -index 2 $neighbours] end]
    foreach entry $neighbours {
      puts [format "clock %s: %s to %s %.1f ps" $scene {*}$entry]
    }
    puts [format "clock %s: worst neighbour offset %.1f ps (%s to %s, limit 40)" $scene \
      [lindex $worst 2] [lindex $worst 0] [lindex $worst 1]]
  }
}
