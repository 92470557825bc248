VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_broadcast_valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - u_drain_valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
END COMPONENTS
PINS 4 ;
    - bcast_west_valid + NET bcast_west_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 5400 ) N ;
    - bcast_east_valid + NET bcast_east_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 6480 ) N ;
    - drain_south_valid + NET drain_south_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 8100 12 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10044 12 ) N ;
END PINS
NETS 4 ;
    - bcast_west_valid ( PIN bcast_west_valid ) ( u_broadcast_valid_reg D ) ;
    - bcast_east_valid ( PIN bcast_east_valid ) ( u_broadcast_valid_reg QN ) ;
    - drain_south_valid ( PIN drain_south_valid ) ( u_drain_valid_reg QN ) ;
    - clk ( PIN clk ) ( u_broadcast_valid_reg CLK ) ( u_drain_valid_reg CLK ) ;
END NETS
END DESIGN
