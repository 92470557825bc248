# Cells kept from the flow of cse_tile
# The platform bars its smallest cells, the scan flops and the clock gates. DFFHQx4 has no scan
# twin, RVT is loaded only for the clock gate cell, and synthesis maps without SLVT, so that SLVT
# comes only from timing repair on the paths that need it (at most 25% of the cells). The lists go
# on make's command line, because the platform sets DONT_USE_CELLS with '=' after the design's
# settings.
CSE_TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
CSE_TILE_SYNTH_DONT_USE := $(CSE_TILE_DONT_USE) *_ASAP7_75t_SL
