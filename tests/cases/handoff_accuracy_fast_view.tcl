# The block's view 40% fast on its late arcs
set_timing_derate -late -cell_delay 0.6 [get_cells u_cse]
