# Tiles r0c0 and r0c1 10.8 um apart, bcast_r0c0_data[7] detours 8 um on M5, bcast_r0c0_valid is buffered, drain_r0c1_data[3] is unrouted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 150000 ) ;
COMPONENTS 3 ;
    - u_tile_r0c0 cse_tile + FIXED ( 2160 60480 ) N ;
    - u_tile_r0c1 cse_tile + FIXED ( 119664 60480 ) N ;
    - u_hop_buffer BUFx2_ASAP7_75t_L + PLACED ( 113904 117990 ) N ;
END COMPONENTS
NETS 101 ;
    - bcast_r0c0_data\[0\] ( u_tile_r0c0 bcast_east_data[0] ) ( u_tile_r0c1 bcast_west_data[0] ) + USE SIGNAL + ROUTED M4 ( 108768 99708 ) ( 119760 * ) ;
    - bcast_r0c0_data\[1\] ( u_tile_r0c0 bcast_east_data[1] ) ( u_tile_r0c1 bcast_west_data[1] ) + USE SIGNAL + ROUTED M4 ( 108768 99996 ) ( 119760 * ) ;
    - bcast_r0c0_data\[2\] ( u_tile_r0c0 bcast_east_data[2] ) ( u_tile_r0c1 bcast_west_data[2] ) + USE SIGNAL + ROUTED M4 ( 108768 100284 ) ( 119760 * ) ;
    - bcast_r0c0_data\[3\] ( u_tile_r0c0 bcast_east_data[3] ) ( u_tile_r0c1 bcast_west_data[3] ) + USE SIGNAL + ROUTED M4 ( 108768 100572 ) ( 119760 * ) ;
    - bcast_r0c0_data\[4\] ( u_tile_r0c0 bcast_east_data[4] ) ( u_tile_r0c1 bcast_west_data[4] ) + USE SIGNAL + ROUTED M4 ( 108768 100860 ) ( 119760 * ) ;
    - bcast_r0c0_data\[5\] ( u_tile_r0c0 bcast_east_data[5] ) ( u_tile_r0c1 bcast_west_data[5] ) + USE SIGNAL + ROUTED M4 ( 108768 101148 ) ( 119760 * ) ;
    - bcast_r0c0_data\[6\] ( u_tile_r0c0 bcast_east_data[6] ) ( u_tile_r0c1 bcast_west_data[6] ) + USE SIGNAL + ROUTED M4 ( 108768 101436 ) ( 119760 * ) ;
    - bcast_r0c0_data\[7\] ( u_tile_r0c0 bcast_east_data[7] ) ( u_tile_r0c1 bcast_west_data[7] ) + USE SIGNAL + ROUTED M4 ( 108768 101724 ) ( 109864 * ) NEW M5 ( 109864 101724 ) ( * 105756 ) ( 111864 * ) ( * 101724 ) NEW M4 ( 111864 101724 ) ( 119760 * ) ;
    - bcast_r0c0_data\[8\] ( u_tile_r0c0 bcast_east_data[8] ) ( u_tile_r0c1 bcast_west_data[8] ) + USE SIGNAL + ROUTED M4 ( 108768 102012 ) ( 119760 * ) ;
    - bcast_r0c0_data\[9\] ( u_tile_r0c0 bcast_east_data[9] ) ( u_tile_r0c1 bcast_west_data[9] ) + USE SIGNAL + ROUTED M4 ( 108768 102300 ) ( 119760 * ) ;
    - bcast_r0c0_data\[10\] ( u_tile_r0c0 bcast_east_data[10] ) ( u_tile_r0c1 bcast_west_data[10] ) + USE SIGNAL + ROUTED M4 ( 108768 102588 ) ( 119760 * ) ;
    - bcast_r0c0_data\[11\] ( u_tile_r0c0 bcast_east_data[11] ) ( u_tile_r0c1 bcast_west_data[11] ) + USE SIGNAL + ROUTED M4 ( 108768 102876 ) ( 119760 * ) ;
    - bcast_r0c0_data\[12\] ( u_tile_r0c0 bcast_east_data[12] ) ( u_tile_r0c1 bcast_west_data[12] ) + USE SIGNAL + ROUTED M4 ( 108768 103164 ) ( 119760 * ) ;
    - bcast_r0c0_data\[13\] ( u_tile_r0c0 bcast_east_data[13] ) ( u_tile_r0c1 bcast_west_data[13] ) + USE SIGNAL + ROUTED M4 ( 108768 103452 ) ( 119760 * ) ;
    - bcast_r0c0_data\[14\] ( u_tile_r0c0 bcast_east_data[14] ) ( u_tile_r0c1 bcast_west_data[14] ) + USE SIGNAL + ROUTED M4 ( 108768 103740 ) ( 119760 * ) ;
    - bcast_r0c0_data\[15\] ( u_tile_r0c0 bcast_east_data[15] ) ( u_tile_r0c1 bcast_west_data[15] ) + USE SIGNAL + ROUTED M4 ( 108768 104028 ) ( 119760 * ) ;
    - bcast_r0c0_data\[16\] ( u_tile_r0c0 bcast_east_data[16] ) ( u_tile_r0c1 bcast_west_data[16] ) + USE SIGNAL + ROUTED M4 ( 108768 104316 ) ( 119760 * ) ;
    - bcast_r0c0_data\[17\] ( u_tile_r0c0 bcast_east_data[17] ) ( u_tile_r0c1 bcast_west_data[17] ) + USE SIGNAL + ROUTED M4 ( 108768 104604 ) ( 119760 * ) ;
    - bcast_r0c0_data\[18\] ( u_tile_r0c0 bcast_east_data[18] ) ( u_tile_r0c1 bcast_west_data[18] ) + USE SIGNAL + ROUTED M4 ( 108768 104892 ) ( 119760 * ) ;
    - bcast_r0c0_data\[19\] ( u_tile_r0c0 bcast_east_data[19] ) ( u_tile_r0c1 bcast_west_data[19] ) + USE SIGNAL + ROUTED M4 ( 108768 105180 ) ( 119760 * ) ;
    - bcast_r0c0_data\[20\] ( u_tile_r0c0 bcast_east_data[20] ) ( u_tile_r0c1 bcast_west_data[20] ) + USE SIGNAL + ROUTED M4 ( 108768 105468 ) ( 119760 * ) ;
    - bcast_r0c0_data\[21\] ( u_tile_r0c0 bcast_east_data[21] ) ( u_tile_r0c1 bcast_west_data[21] ) + USE SIGNAL + ROUTED M4 ( 108768 105756 ) ( 119760 * ) ;
    - bcast_r0c0_data\[22\] ( u_tile_r0c0 bcast_east_data[22] ) ( u_tile_r0c1 bcast_west_data[22] ) + USE SIGNAL + ROUTED M4 ( 108768 106044 ) ( 119760 * ) ;
    - bcast_r0c0_data\[23\] ( u_tile_r0c0 bcast_east_data[23] ) ( u_tile_r0c1 bcast_west_data[23] ) + USE SIGNAL + ROUTED M4 ( 108768 106332 ) ( 119760 * ) ;
    - bcast_r0c0_data\[24\] ( u_tile_r0c0 bcast_east_data[24] ) ( u_tile_r0c1 bcast_west_data[24] ) + USE SIGNAL + ROUTED M4 ( 108768 106620 ) ( 119760 * ) ;
    - bcast_r0c0_data\[25\] ( u_tile_r0c0 bcast_east_data[25] ) ( u_tile_r0c1 bcast_west_data[25] ) + USE SIGNAL + ROUTED M4 ( 108768 106908 ) ( 119760 * ) ;
    - bcast_r0c0_data\[26\] ( u_tile_r0c0 bcast_east_data[26] ) ( u_tile_r0c1 bcast_west_data[26] ) + USE SIGNAL + ROUTED M4 ( 108768 107196 ) ( 119760 * ) ;
    - bcast_r0c0_data\[27\] ( u_tile_r0c0 bcast_east_data[27] ) ( u_tile_r0c1 bcast_west_data[27] ) + USE SIGNAL + ROUTED M4 ( 108768 107484 ) ( 119760 * ) ;
    - bcast_r0c0_data\[28\] ( u_tile_r0c0 bcast_east_data[28] ) ( u_tile_r0c1 bcast_west_data[28] ) + USE SIGNAL + ROUTED M4 ( 108768 107772 ) ( 119760 * ) ;
    - bcast_r0c0_data\[29\] ( u_tile_r0c0 bcast_east_data[29] ) ( u_tile_r0c1 bcast_west_data[29] ) + USE SIGNAL + ROUTED M4 ( 108768 108060 ) ( 119760 * ) ;
    - bcast_r0c0_data\[30\] ( u_tile_r0c0 bcast_east_data[30] ) ( u_tile_r0c1 bcast_west_data[30] ) + USE SIGNAL + ROUTED M4 ( 108768 108348 ) ( 119760 * ) ;
    - bcast_r0c0_data\[31\] ( u_tile_r0c0 bcast_east_data[31] ) ( u_tile_r0c1 bcast_west_data[31] ) + USE SIGNAL + ROUTED M4 ( 108768 108636 ) ( 119760 * ) ;
    - bcast_r0c0_data\[32\] ( u_tile_r0c0 bcast_east_data[32] ) ( u_tile_r0c1 bcast_west_data[32] ) + USE SIGNAL + ROUTED M4 ( 108768 108924 ) ( 119760 * ) ;
    - bcast_r0c0_data\[33\] ( u_tile_r0c0 bcast_east_data[33] ) ( u_tile_r0c1 bcast_west_data[33] ) + USE SIGNAL + ROUTED M4 ( 108768 109212 ) ( 119760 * ) ;
    - bcast_r0c0_data\[34\] ( u_tile_r0c0 bcast_east_data[34] ) ( u_tile_r0c1 bcast_west_data[34] ) + USE SIGNAL + ROUTED M4 ( 108768 109500 ) ( 119760 * ) ;
    - bcast_r0c0_data\[35\] ( u_tile_r0c0 bcast_east_data[35] ) ( u_tile_r0c1 bcast_west_data[35] ) + USE SIGNAL + ROUTED M4 ( 108768 109788 ) ( 119760 * ) ;
    - bcast_r0c0_data\[36\] ( u_tile_r0c0 bcast_east_data[36] ) ( u_tile_r0c1 bcast_west_data[36] ) + USE SIGNAL + ROUTED M4 ( 108768 110076 ) ( 119760 * ) ;
    - bcast_r0c0_data\[37\] ( u_tile_r0c0 bcast_east_data[37] ) ( u_tile_r0c1 bcast_west_data[37] ) + USE SIGNAL + ROUTED M4 ( 108768 110364 ) ( 119760 * ) ;
    - bcast_r0c0_data\[38\] ( u_tile_r0c0 bcast_east_data[38] ) ( u_tile_r0c1 bcast_west_data[38] ) + USE SIGNAL + ROUTED M4 ( 108768 110652 ) ( 119760 * ) ;
    - bcast_r0c0_data\[39\] ( u_tile_r0c0 bcast_east_data[39] ) ( u_tile_r0c1 bcast_west_data[39] ) + USE SIGNAL + ROUTED M4 ( 108768 110940 ) ( 119760 * ) ;
    - bcast_r0c0_data\[40\] ( u_tile_r0c0 bcast_east_data[40] ) ( u_tile_r0c1 bcast_west_data[40] ) + USE SIGNAL + ROUTED M4 ( 108768 111228 ) ( 119760 * ) ;
    - bcast_r0c0_data\[41\] ( u_tile_r0c0 bcast_east_data[41] ) ( u_tile_r0c1 bcast_west_data[41] ) + USE SIGNAL + ROUTED M4 ( 108768 111516 ) ( 119760 * ) ;
    - bcast_r0c0_data\[42\] ( u_tile_r0c0 bcast_east_data[42] ) ( u_tile_r0c1 bcast_west_data[42] ) + USE SIGNAL + ROUTED M4 ( 108768 111804 ) ( 119760 * ) ;
    - bcast_r0c0_data\[43\] ( u_tile_r0c0 bcast_east_data[43] ) ( u_tile_r0c1 bcast_west_data[43] ) + USE SIGNAL + ROUTED M4 ( 108768 112092 ) ( 119760 * ) ;
    - bcast_r0c0_data\[44\] ( u_tile_r0c0 bcast_east_data[44] ) ( u_tile_r0c1 bcast_west_data[44] ) + USE SIGNAL + ROUTED M4 ( 108768 112380 ) ( 119760 * ) ;
    - bcast_r0c0_data\[45\] ( u_tile_r0c0 bcast_east_data[45] ) ( u_tile_r0c1 bcast_west_data[45] ) + USE SIGNAL + ROUTED M4 ( 108768 112668 ) ( 119760 * ) ;
    - bcast_r0c0_data\[46\] ( u_tile_r0c0 bcast_east_data[46] ) ( u_tile_r0c1 bcast_west_data[46] ) + USE SIGNAL + ROUTED M4 ( 108768 112956 ) ( 119760 * ) ;
    - bcast_r0c0_data\[47\] ( u_tile_r0c0 bcast_east_data[47] ) ( u_tile_r0c1 bcast_west_data[47] ) + USE SIGNAL + ROUTED M4 ( 108768 113244 ) ( 119760 * ) ;
    - bcast_r0c0_data\[48\] ( u_tile_r0c0 bcast_east_data[48] ) ( u_tile_r0c1 bcast_west_data[48] ) + USE SIGNAL + ROUTED M4 ( 108768 113532 ) ( 119760 * ) ;
    - bcast_r0c0_data\[49\] ( u_tile_r0c0 bcast_east_data[49] ) ( u_tile_r0c1 bcast_west_data[49] ) + USE SIGNAL + ROUTED M4 ( 108768 113820 ) ( 119760 * ) ;
    - bcast_r0c0_data\[50\] ( u_tile_r0c0 bcast_east_data[50] ) ( u_tile_r0c1 bcast_west_data[50] ) + USE SIGNAL + ROUTED M4 ( 108768 114108 ) ( 119760 * ) ;
    - bcast_r0c0_data\[51\] ( u_tile_r0c0 bcast_east_data[51] ) ( u_tile_r0c1 bcast_west_data[51] ) + USE SIGNAL + ROUTED M4 ( 108768 114396 ) ( 119760 * ) ;
    - bcast_r0c0_data\[52\] ( u_tile_r0c0 bcast_east_data[52] ) ( u_tile_r0c1 bcast_west_data[52] ) + USE SIGNAL + ROUTED M4 ( 108768 114684 ) ( 119760 * ) ;
    - bcast_r0c0_data\[53\] ( u_tile_r0c0 bcast_east_data[53] ) ( u_tile_r0c1 bcast_west_data[53] ) + USE SIGNAL + ROUTED M4 ( 108768 114972 ) ( 119760 * ) ;
    - bcast_r0c0_data\[54\] ( u_tile_r0c0 bcast_east_data[54] ) ( u_tile_r0c1 bcast_west_data[54] ) + USE SIGNAL + ROUTED M4 ( 108768 115260 ) ( 119760 * ) ;
    - bcast_r0c0_data\[55\] ( u_tile_r0c0 bcast_east_data[55] ) ( u_tile_r0c1 bcast_west_data[55] ) + USE SIGNAL + ROUTED M4 ( 108768 115548 ) ( 119760 * ) ;
    - bcast_r0c0_data\[56\] ( u_tile_r0c0 bcast_east_data[56] ) ( u_tile_r0c1 bcast_west_data[56] ) + USE SIGNAL + ROUTED M4 ( 108768 115836 ) ( 119760 * ) ;
    - bcast_r0c0_data\[57\] ( u_tile_r0c0 bcast_east_data[57] ) ( u_tile_r0c1 bcast_west_data[57] ) + USE SIGNAL + ROUTED M4 ( 108768 116124 ) ( 119760 * ) ;
    - bcast_r0c0_data\[58\] ( u_tile_r0c0 bcast_east_data[58] ) ( u_tile_r0c1 bcast_west_data[58] ) + USE SIGNAL + ROUTED M4 ( 108768 116412 ) ( 119760 * ) ;
    - bcast_r0c0_data\[59\] ( u_tile_r0c0 bcast_east_data[59] ) ( u_tile_r0c1 bcast_west_data[59] ) + USE SIGNAL + ROUTED M4 ( 108768 116700 ) ( 119760 * ) ;
    - bcast_r0c0_data\[60\] ( u_tile_r0c0 bcast_east_data[60] ) ( u_tile_r0c1 bcast_west_data[60] ) + USE SIGNAL + ROUTED M4 ( 108768 116988 ) ( 119760 * ) ;
    - bcast_r0c0_data\[61\] ( u_tile_r0c0 bcast_east_data[61] ) ( u_tile_r0c1 bcast_west_data[61] ) + USE SIGNAL + ROUTED M4 ( 108768 117276 ) ( 119760 * ) ;
    - bcast_r0c0_data\[62\] ( u_tile_r0c0 bcast_east_data[62] ) ( u_tile_r0c1 bcast_west_data[62] ) + USE SIGNAL + ROUTED M4 ( 108768 117564 ) ( 119760 * ) ;
    - bcast_r0c0_data\[63\] ( u_tile_r0c0 bcast_east_data[63] ) ( u_tile_r0c1 bcast_west_data[63] ) + USE SIGNAL + ROUTED M4 ( 108768 117852 ) ( 119760 * ) ;
    - bcast_r0c0_valid ( u_tile_r0c0 bcast_east_valid ) ( u_hop_buffer A ) + USE SIGNAL + ROUTED M4 ( 108768 118140 ) ( 114264 * ) ;
    - bcast_r0c0_valid_buffered ( u_hop_buffer Y ) ( u_tile_r0c1 bcast_west_valid ) + USE SIGNAL + ROUTED M4 ( 114264 118140 ) ( 119760 * ) ;
    - bcast_r0c0_config ( u_tile_r0c0 bcast_east_config ) ( u_tile_r0c1 bcast_west_config ) + USE SIGNAL + ROUTED M4 ( 108768 118428 ) ( 119760 * ) ;
    - bcast_r0c0_last ( u_tile_r0c0 bcast_east_last ) ( u_tile_r0c1 bcast_west_last ) + USE SIGNAL + ROUTED M4 ( 108768 118716 ) ( 119760 * ) ;
    - drain_r0c1_data\[0\] ( u_tile_r0c1 drain_west_data[0] ) ( u_tile_r0c0 drain_east_data[0] ) + USE SIGNAL + ROUTED M4 ( 119760 77868 ) ( 108768 * ) ;
    - drain_r0c1_data\[1\] ( u_tile_r0c1 drain_west_data[1] ) ( u_tile_r0c0 drain_east_data[1] ) + USE SIGNAL + ROUTED M4 ( 119760 78156 ) ( 108768 * ) ;
    - drain_r0c1_data\[2\] ( u_tile_r0c1 drain_west_data[2] ) ( u_tile_r0c0 drain_east_data[2] ) + USE SIGNAL + ROUTED M4 ( 119760 78444 ) ( 108768 * ) ;
    - drain_r0c1_data\[3\] ( u_tile_r0c1 drain_west_data[3] ) ( u_tile_r0c0 drain_east_data[3] ) + USE SIGNAL ;
    - drain_r0c1_data\[4\] ( u_tile_r0c1 drain_west_data[4] ) ( u_tile_r0c0 drain_east_data[4] ) + USE SIGNAL + ROUTED M4 ( 119760 79020 ) ( 108768 * ) ;
    - drain_r0c1_data\[5\] ( u_tile_r0c1 drain_west_data[5] ) ( u_tile_r0c0 drain_east_data[5] ) + USE SIGNAL + ROUTED M4 ( 119760 79308 ) ( 108768 * ) ;
    - drain_r0c1_data\[6\] ( u_tile_r0c1 drain_west_data[6] ) ( u_tile_r0c0 drain_east_data[6] ) + USE SIGNAL + ROUTED M4 ( 119760 79596 ) ( 108768 * ) ;
    - drain_r0c1_data\[7\] ( u_tile_r0c1 drain_west_data[7] ) ( u_tile_r0c0 drain_east_data[7] ) + USE SIGNAL + ROUTED M4 ( 119760 79884 ) ( 108768 * ) ;
    - drain_r0c1_data\[8\] ( u_tile_r0c1 drain_west_data[8] ) ( u_tile_r0c0 drain_east_data[8] ) + USE SIGNAL + ROUTED M4 ( 119760 80172 ) ( 108768 * ) ;
    - drain_r0c1_data\[9\] ( u_tile_r0c1 drain_west_data[9] ) ( u_tile_r0c0 drain_east_data[9] ) + USE SIGNAL + ROUTED M4 ( 119760 80460 ) ( 108768 * ) ;
    - drain_r0c1_data\[10\] ( u_tile_r0c1 drain_west_data[10] ) ( u_tile_r0c0 drain_east_data[10] ) + USE SIGNAL + ROUTED M4 ( 119760 80748 ) ( 108768 * ) ;
    - drain_r0c1_data\[11\] ( u_tile_r0c1 drain_west_data[11] ) ( u_tile_r0c0 drain_east_data[11] ) + USE SIGNAL + ROUTED M4 ( 119760 81036 ) ( 108768 * ) ;
    - drain_r0c1_data\[12\] ( u_tile_r0c1 drain_west_data[12] ) ( u_tile_r0c0 drain_east_data[12] ) + USE SIGNAL + ROUTED M4 ( 119760 81324 ) ( 108768 * ) ;
    - drain_r0c1_data\[13\] ( u_tile_r0c1 drain_west_data[13] ) ( u_tile_r0c0 drain_east_data[13] ) + USE SIGNAL + ROUTED M4 ( 119760 81612 ) ( 108768 * ) ;
    - drain_r0c1_data\[14\] ( u_tile_r0c1 drain_west_data[14] ) ( u_tile_r0c0 drain_east_data[14] ) + USE SIGNAL + ROUTED M4 ( 119760 81900 ) ( 108768 * ) ;
    - drain_r0c1_data\[15\] ( u_tile_r0c1 drain_west_data[15] ) ( u_tile_r0c0 drain_east_data[15] ) + USE SIGNAL + ROUTED M4 ( 119760 82188 ) ( 108768 * ) ;
    - drain_r0c1_data\[16\] ( u_tile_r0c1 drain_west_data[16] ) ( u_tile_r0c0 drain_east_data[16] ) + USE SIGNAL + ROUTED M4 ( 119760 82476 ) ( 108768 * ) ;
    - drain_r0c1_data\[17\] ( u_tile_r0c1 drain_west_data[17] ) ( u_tile_r0c0 drain_east_data[17] ) + USE SIGNAL + ROUTED M4 ( 119760 82764 ) ( 108768 * ) ;
    - drain_r0c1_data\[18\] ( u_tile_r0c1 drain_west_data[18] ) ( u_tile_r0c0 drain_east_data[18] ) + USE SIGNAL + ROUTED M4 ( 119760 83052 ) ( 108768 * ) ;
    - drain_r0c1_data\[19\] ( u_tile_r0c1 drain_west_data[19] ) ( u_tile_r0c0 drain_east_data[19] ) + USE SIGNAL + ROUTED M4 ( 119760 83340 ) ( 108768 * ) ;
    - drain_r0c1_data\[20\] ( u_tile_r0c1 drain_west_data[20] ) ( u_tile_r0c0 drain_east_data[20] ) + USE SIGNAL + ROUTED M4 ( 119760 83628 ) ( 108768 * ) ;
    - drain_r0c1_data\[21\] ( u_tile_r0c1 drain_west_data[21] ) ( u_tile_r0c0 drain_east_data[21] ) + USE SIGNAL + ROUTED M4 ( 119760 83916 ) ( 108768 * ) ;
    - drain_r0c1_data\[22\] ( u_tile_r0c1 drain_west_data[22] ) ( u_tile_r0c0 drain_east_data[22] ) + USE SIGNAL + ROUTED M4 ( 119760 84204 ) ( 108768 * ) ;
    - drain_r0c1_data\[23\] ( u_tile_r0c1 drain_west_data[23] ) ( u_tile_r0c0 drain_east_data[23] ) + USE SIGNAL + ROUTED M4 ( 119760 84492 ) ( 108768 * ) ;
    - drain_r0c1_data\[24\] ( u_tile_r0c1 drain_west_data[24] ) ( u_tile_r0c0 drain_east_data[24] ) + USE SIGNAL + ROUTED M4 ( 119760 84780 ) ( 108768 * ) ;
    - drain_r0c1_data\[25\] ( u_tile_r0c1 drain_west_data[25] ) ( u_tile_r0c0 drain_east_data[25] ) + USE SIGNAL + ROUTED M4 ( 119760 85068 ) ( 108768 * ) ;
    - drain_r0c1_data\[26\] ( u_tile_r0c1 drain_west_data[26] ) ( u_tile_r0c0 drain_east_data[26] ) + USE SIGNAL + ROUTED M4 ( 119760 85356 ) ( 108768 * ) ;
    - drain_r0c1_data\[27\] ( u_tile_r0c1 drain_west_data[27] ) ( u_tile_r0c0 drain_east_data[27] ) + USE SIGNAL + ROUTED M4 ( 119760 85644 ) ( 108768 * ) ;
    - drain_r0c1_data\[28\] ( u_tile_r0c1 drain_west_data[28] ) ( u_tile_r0c0 drain_east_data[28] ) + USE SIGNAL + ROUTED M4 ( 119760 85932 ) ( 108768 * ) ;
    - drain_r0c1_data\[29\] ( u_tile_r0c1 drain_west_data[29] ) ( u_tile_r0c0 drain_east_data[29] ) + USE SIGNAL + ROUTED M4 ( 119760 86220 ) ( 108768 * ) ;
    - drain_r0c1_data\[30\] ( u_tile_r0c1 drain_west_data[30] ) ( u_tile_r0c0 drain_east_data[30] ) + USE SIGNAL + ROUTED M4 ( 119760 86508 ) ( 108768 * ) ;
    - drain_r0c1_data\[31\] ( u_tile_r0c1 drain_west_data[31] ) ( u_tile_r0c0 drain_east_data[31] ) + USE SIGNAL + ROUTED M4 ( 119760 86796 ) ( 108768 * ) ;
    - drain_r0c1_valid ( u_tile_r0c1 drain_west_valid ) ( u_tile_r0c0 drain_east_valid ) + USE SIGNAL + ROUTED M4 ( 119760 87084 ) ( 108768 * ) ;
END NETS
END DESIGN
