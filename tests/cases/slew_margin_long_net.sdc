# Bad case of make slew-margin, in ps
create_clock -name clk -period 889 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
