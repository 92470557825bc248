# Bad case of the model accuracy check: the view of u_tile_r0c1 is 50% slow on its late arcs
set_timing_derate -late -cell_delay 1.50 [get_cells u_tile_r0c1]
