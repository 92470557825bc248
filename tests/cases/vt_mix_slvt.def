# Eight standard cells, three of them SLVT (37.5%), with a tap cell and a macro that the count leaves out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - ram_0 fakeram_256x64 + FIXED ( 10000 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) FS ;
    - gate_0 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - gate_1 XOR2x2_ASAP7_75t_SL + PLACED ( 2500 0 ) N ;
    - gate_2 AO21x1_ASAP7_75t_SL
      + PLACED ( 3000 0 ) N ;
    - gate_3 INVx1_ASAP7_75t_R + PLACED ( 3500 0 ) N ;
    - gate_4 BUFx2_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - gate_5 AND2x2_ASAP7_75t_R + PLACED ( 4500 0 ) N ;
END COMPONENTS
END DESIGN
