# Timing at the ports of cse, flat across both levels or from the block's Liberty view

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff accuracy: $name is not set"
  }
  return $::env($name)
}

set run [setting ACCURACY_RUN]
set corner [setting ACCURACY_CORNER]
set mode [setting ACCURACY_MODE]
set result [setting ACCURACY_RESULT]
set extra [expr {[info exists ::env(ACCURACY_EXTRA)] ? $::env(ACCURACY_EXTRA) : ""}]
if {$run ni {flat view}} {
  error "handoff accuracy: run $run is neither flat nor view"
}
if {$corner ni {ss ff}} {
  error "handoff accuracy: corner $corner is neither ss nor ff"
}
if {$mode ni {func shift}} {
  error "handoff accuracy: mode $mode is neither func nor shift"
}
set side [dict get {ss max ff min} $corner]

if {$run eq "flat"} {
  set names {liberty top_netlist top_spef tile_netlist tile_spef sdc}
} else {
  set names {view}
}
foreach name $names {
  set inputs($name) [setting ACCURACY_[string toupper $name]]
  foreach file $inputs($name) {
    if {![file readable $file]} {
      error "handoff accuracy: $file is missing"
    }
  }
}
foreach file $extra {
  if {![file readable $file]} {
    error "handoff accuracy: $file is missing"
  }
}

file mkdir [file dirname $result]
set out [open $result.partial w]
puts $out "session $run $corner $mode"
foreach name $names {
  if {$name ne "liberty"} {
    puts $out "input $name [file normalize $inputs($name)]"
  }
}
foreach file $extra {
  puts $out "input extra [file normalize $file]"
}
suppress_msg 1212 1652

if {$run eq "flat"} {
  # Both netlists, and the tile's parasitics on every instance
  foreach file $inputs(liberty) {
    read_liberty $file
  }
  read_verilog $inputs(top_netlist)
  read_verilog $inputs(tile_netlist)
  link_design cse

  set tiles {}
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "cse_tile"} {
      if {[$instance is_leaf]} {
        error "handoff accuracy: [get_full_name $instance] did not link to the tile's netlist"
      }
      lappend tiles [get_full_name $instance]
    }
  }
  if {[llength $tiles] != 8} {
    error "handoff accuracy: found [llength $tiles] tile instances, expected 8"
  }
  read_spef $inputs(top_spef)
  foreach tile $tiles {
    read_spef -path $tile $inputs(tile_spef)
  }

  # The block's constraints of the mode, with no driving cell as its views were written
  set ::cse_views 1
  set ::clock_tree_built 1
  read_sdc $inputs(sdc)

  # Clock gates in scan shift
  # OpenSTA disables an ICG's CLK to GCLK arc once ENA or SE is a constant, so with scan_en held
  # at 1 every gated register loses its clock. We hold the scan flops' SE pins at 1 instead, as
  # flat timing does, and cut the port's own paths, because the mode holds it at 1 throughout.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
      set_case_analysis 1 [get_pins [get_full_name $flop]/SE]
    }
    set_false_path -from [get_ports scan_en]
  }

  sta::with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
    error "handoff accuracy: annotation report not understood: $annotation"
  }
  puts $out "annotation unannotated $unannotated partial $partial"
} else {
  # The view in a wrapper of the same ports
  # The view lists the supply pins as plain inputs, and the wrapper leaves them open.
  read_liberty $inputs(view)
  set cell [get_lib_cells */cse]
  if {[llength $cell] != 1} {
    error "handoff accuracy: $inputs(view) does not hold exactly one cell cse"
  }
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    if {$name in {VDD VSS}} {
      continue
    }
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper [file rootname $result]_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module cse_wrapper ([join [lmap connection $connections {regsub {^\.(\w+).*} $connection {\1}}] {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  cse u_cse ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design cse_wrapper

  # The chip's reading of the macro: the clock straight onto its pin, its arcs derated by the same
  # 5% as the block derates its own cells, and the port load of cse.sdc.
  # The view has no mode, so shift takes the same arcs at the shift period of cse.sdc.
  create_clock -name clk -period [dict get {func 889 shift 5000} $mode] [get_ports clk]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  set_load 5 [all_outputs]
}

foreach file $extra {
  source $file
}
set_propagated_clock [all_clocks]

# Both runs compare the same figure, so the uncertainty is taken out of each.
set_clock_uncertainty 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]
puts $out [format "period %.2f" $period]

# Figure of every port
# An input gives the time before the capture edge by which its data must arrive (setup), or the
# earliest time after the launch edge at which it may change (hold). An output gives its data
# arrival after the clock edge at the block's clk pin, latest at SS and earliest at FF.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    puts $out "port $name $direction none"
    continue
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  if {$direction eq "output"} {
    set figure [sta::time_sta_ui [$end data_arrival_time]]
    set end_name $name
  } else {
    set arrival [get_property [lindex [get_property $end points] 0] arrival]
    if {$side eq "max"} {
      set figure [expr {$period - ($arrival + $slack)}]
    } else {
      set figure [expr {$arrival - $slack}]
    }
    set end_name [get_full_name [get_property $end endpoint]]
  }
  puts $out [format "port %s %s %.2f end %s" $name $direction $figure $end_name]
}

# Edge at the tiles' scan inputs
# The pin is hierarchical in the flat run, so the edge is the slowest at the tile's own loads.
if {$run eq "flat" && $corner eq "ss"} {
  foreach pin [get_pins u_tile_r*c*/scan_in*] {
    set rise 0.0
    set fall 0.0
    set loads 0
    set iterator [[[$pin term] net] pin_iterator]
    while {[$iterator has_next]} {
      set load [$iterator next]
      if {[$load is_leaf] && [$load is_load]} {
        set rise [expr {max($rise, [get_property $load slew_max_rise])}]
        set fall [expr {max($fall, [get_property $load slew_max_fall])}]
        incr loads
      }
    }
    $iterator finish
    if {!$loads} {
      error "handoff accuracy: [get_full_name $pin] has no loads inside its tile"
    }
    puts $out [format "slew %s rise %.2f fall %.2f" [get_full_name $pin] $rise $fall]
  }
}

puts $out end
close $out
file rename -force $result.partial $result
