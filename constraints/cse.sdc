# cse top constraints, in ps and fF

# Mode
# The flow reads this file with no mode and leaves scan_en free, so that the
# shift paths get hold repair as well. Sign-off and our own reports name the
# mode (func or shift) and hold scan_en.
set mode flow
foreach name {SIGNOFF_MODE CSE_MODE} {
  if {[info exists ::env($name)]} {
    set mode $::env($name)
    break
  }
}
if {$mode ni {flow func shift}} {
  error "cse.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "shift"} {
  set period 5000
} else {
  set period 889
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their own delays take 10%.
foreach ram {fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$ram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$ram]
}

# Test mode
if {$mode eq "func"} {
  # scan_en is low in functional operation, which takes the scan muxes out of every capture path.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan_en is high for the whole of scan shift, so only the chains are timed.
  set_case_analysis 1 [get_ports scan_en]
}

# Boundary drive and load
# The block's timing views are written with ::cse_views set and no driving cell, because
# write_timing_model would add the driver's delay to every arc of the model.
if {![info exists ::cse_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set stream_in_ready [get_ports s_axis_tready]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set stream_out_ready [get_ports m_axis_tready]
set control_in [get_ports {rst_n scan_en scan_in[*]}]
set control_out [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
  # Scan shift: every port has 20% of the period
  set budget [expr {0.2 * $period}]
  set_input_delay {*}$outside -max $budget [concat $stream_in $stream_out_ready $control_in]
  set_input_delay {*}$outside -min 0 [concat $stream_in $stream_out_ready $control_in]
  set_output_delay {*}$outside -max $budget [concat $stream_in_ready $stream_out $control_out]
  set_output_delay {*}$outside -min 0 [concat $stream_in_ready $stream_out $control_out]
} else {
  # Input stream
  set_input_delay {*}$outside -max 400 $stream_in
  set_input_delay {*}$outside -min 0 $stream_in
  set_output_delay {*}$outside -max 400 $stream_in_ready
  set_output_delay {*}$outside -min 0 $stream_in_ready

  # Output stream
  set_output_delay {*}$outside -max 355 $stream_out
  set_output_delay {*}$outside -min 0 $stream_out
  set_input_delay {*}$outside -max 355 $stream_out_ready
  set_input_delay {*}$outside -min 0 $stream_out_ready

  # Reset and scan
  # rst_n is synchronised inside, but it keeps the ordinary input budget so that
  # its path into the first synchroniser stage stays bounded.
  set_input_delay {*}$outside -max 400 $control_in
  set_input_delay {*}$outside -min 0 $control_in
  set_output_delay {*}$outside -max 400 $control_out
  set_output_delay {*}$outside -min 0 $control_out
}

# Scan enable in the flow's own reading
if {$mode eq "flow"} {
  # scan_en only changes at the 5 ns shift period. With it free at 889 ps, the
  # flow would rebuild the scan enable tree for a setup target that no mode has,
  # so its setup check gets four cycles here, which is still tighter than
  # shift. Hold is left at the same edge. Sign-off never reads this branch.
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]

  # scan_in switches only at the shift period too. Its setup check at 889 ps
  # would block hold repair on the tiles' chain inputs, so it gets the same
  # four cycles. Both sign-off modes time it with no exception. scan_out keeps
  # its functional budget here, because sign-off's func mode holds it to the
  # 400 ps of every other port.
  set_multicycle_path -setup 4 -from [get_ports scan_in*]
  set_multicycle_path -hold 3 -from [get_ports scan_in*]
}
