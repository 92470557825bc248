# Bad case of the hand-off accuracy check: the block view's hold check on s_axis_tvalid 20 ps short
foreach edge [get_timing_edges -from u_cse/clk -to u_cse/s_axis_tvalid] {
  foreach arc [$edge timing_arcs] {
    if {[$arc role] ne "hold"} {
      continue
    }
    set check [sta::time_sta_ui [lindex [$edge arc_delays $arc] 0]]
    set_assigned_check -hold -clock rise -[$arc to_edge_name] -from u_cse/clk -to u_cse/s_axis_tvalid [expr {$check - 20}]
  }
}
