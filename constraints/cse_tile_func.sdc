# cse_tile functional mode, read ahead of cse_tile.sdc
set ::cse_tile_mode func

# scan_en is low in functional operation, so the flops capture D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
