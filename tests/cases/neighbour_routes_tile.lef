# Outline of the tile, enough for the neighbour route check
VERSION 5.8 ;
MACRO cse_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 106.704 BY 78.57 ;
END cse_tile
END LIBRARY
