# cse_tile scan shift at 200 MHz, read ahead of cse_tile.sdc
set ::cse_tile_mode shift

# scan_en is high for the whole shift, so every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
