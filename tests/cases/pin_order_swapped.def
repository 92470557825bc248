# Stream pins of the top with s_axis_tdata[3] and s_axis_tdata[4] swapped
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460944 231120 ) ;
PINS 135 ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 310476 120 ) N ;
    - m_axis_tdata[10] + NET m_axis_tdata[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 321516 120 ) N ;
    - m_axis_tdata[11] + NET m_axis_tdata[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 322620 120 ) N ;
    - m_axis_tdata[12] + NET m_axis_tdata[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 323724 120 ) N ;
    - m_axis_tdata[13] + NET m_axis_tdata[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 324828 120 ) N ;
    - m_axis_tdata[14] + NET m_axis_tdata[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 325932 120 ) N ;
    - m_axis_tdata[15] + NET m_axis_tdata[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 327036 120 ) N ;
    - m_axis_tdata[16] + NET m_axis_tdata[16] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 328140 120 ) N ;
    - m_axis_tdata[17] + NET m_axis_tdata[17] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 329244 120 ) N ;
    - m_axis_tdata[18] + NET m_axis_tdata[18] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 330348 120 ) N ;
    - m_axis_tdata[19] + NET m_axis_tdata[19] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 331452 120 ) N ;
    - m_axis_tdata[1] + NET m_axis_tdata[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 311580 120 ) N ;
    - m_axis_tdata[20] + NET m_axis_tdata[20] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 332556 120 ) N ;
    - m_axis_tdata[21] + NET m_axis_tdata[21] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 333660 120 ) N ;
    - m_axis_tdata[22] + NET m_axis_tdata[22] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 334764 120 ) N ;
    - m_axis_tdata[23] + NET m_axis_tdata[23] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 335868 120 ) N ;
    - m_axis_tdata[24] + NET m_axis_tdata[24] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 336972 120 ) N ;
    - m_axis_tdata[25] + NET m_axis_tdata[25] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 338076 120 ) N ;
    - m_axis_tdata[26] + NET m_axis_tdata[26] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 339180 120 ) N ;
    - m_axis_tdata[27] + NET m_axis_tdata[27] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 340284 120 ) N ;
    - m_axis_tdata[28] + NET m_axis_tdata[28] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 341388 120 ) N ;
    - m_axis_tdata[29] + NET m_axis_tdata[29] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 342492 120 ) N ;
    - m_axis_tdata[2] + NET m_axis_tdata[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 312684 120 ) N ;
    - m_axis_tdata[30] + NET m_axis_tdata[30] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 343596 120 ) N ;
    - m_axis_tdata[31] + NET m_axis_tdata[31] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 344700 120 ) N ;
    - m_axis_tdata[32] + NET m_axis_tdata[32] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 345804 120 ) N ;
    - m_axis_tdata[33] + NET m_axis_tdata[33] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 346908 120 ) N ;
    - m_axis_tdata[34] + NET m_axis_tdata[34] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 348012 120 ) N ;
    - m_axis_tdata[35] + NET m_axis_tdata[35] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 349116 120 ) N ;
    - m_axis_tdata[36] + NET m_axis_tdata[36] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 350220 120 ) N ;
    - m_axis_tdata[37] + NET m_axis_tdata[37] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 351324 120 ) N ;
    - m_axis_tdata[38] + NET m_axis_tdata[38] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 352428 120 ) N ;
    - m_axis_tdata[39] + NET m_axis_tdata[39] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 353532 120 ) N ;
    - m_axis_tdata[3] + NET m_axis_tdata[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 313788 120 ) N ;
    - m_axis_tdata[40] + NET m_axis_tdata[40] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 354636 120 ) N ;
    - m_axis_tdata[41] + NET m_axis_tdata[41] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 355740 120 ) N ;
    - m_axis_tdata[42] + NET m_axis_tdata[42] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 356844 120 ) N ;
    - m_axis_tdata[43] + NET m_axis_tdata[43] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 357948 120 ) N ;
    - m_axis_tdata[44] + NET m_axis_tdata[44] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 359052 120 ) N ;
    - m_axis_tdata[45] + NET m_axis_tdata[45] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 360156 120 ) N ;
    - m_axis_tdata[46] + NET m_axis_tdata[46] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 361260 120 ) N ;
    - m_axis_tdata[47] + NET m_axis_tdata[47] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 362364 120 ) N ;
    - m_axis_tdata[48] + NET m_axis_tdata[48] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 363468 120 ) N ;
    - m_axis_tdata[49] + NET m_axis_tdata[49] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 364572 120 ) N ;
    - m_axis_tdata[4] + NET m_axis_tdata[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 314892 120 ) N ;
    - m_axis_tdata[50] + NET m_axis_tdata[50] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 365676 120 ) N ;
    - m_axis_tdata[51] + NET m_axis_tdata[51] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 366780 120 ) N ;
    - m_axis_tdata[52] + NET m_axis_tdata[52] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 367884 120 ) N ;
    - m_axis_tdata[53] + NET m_axis_tdata[53] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 368988 120 ) N ;
    - m_axis_tdata[54] + NET m_axis_tdata[54] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 370092 120 ) N ;
    - m_axis_tdata[55] + NET m_axis_tdata[55] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 371196 120 ) N ;
    - m_axis_tdata[56] + NET m_axis_tdata[56] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 372300 120 ) N ;
    - m_axis_tdata[57] + NET m_axis_tdata[57] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 373404 120 ) N ;
    - m_axis_tdata[58] + NET m_axis_tdata[58] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 374508 120 ) N ;
    - m_axis_tdata[59] + NET m_axis_tdata[59] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 375612 120 ) N ;
    - m_axis_tdata[5] + NET m_axis_tdata[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 315996 120 ) N ;
    - m_axis_tdata[60] + NET m_axis_tdata[60] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 376716 120 ) N ;
    - m_axis_tdata[61] + NET m_axis_tdata[61] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 377820 120 ) N ;
    - m_axis_tdata[62] + NET m_axis_tdata[62] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 378924 120 ) N ;
    - m_axis_tdata[63] + NET m_axis_tdata[63] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 380028 120 ) N ;
    - m_axis_tdata[6] + NET m_axis_tdata[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 317100 120 ) N ;
    - m_axis_tdata[7] + NET m_axis_tdata[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 318204 120 ) N ;
    - m_axis_tdata[8] + NET m_axis_tdata[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 319308 120 ) N ;
    - m_axis_tdata[9] + NET m_axis_tdata[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 320412 120 ) N ;
    - m_axis_tlast + NET m_axis_tlast + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 381132 120 ) N ;
    - m_axis_tready + NET m_axis_tready + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 383340 120 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 382236 120 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 147036 120 ) N ;
    - s_axis_tdata[10] + NET s_axis_tdata[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 152796 120 ) N ;
    - s_axis_tdata[11] + NET s_axis_tdata[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 153372 120 ) N ;
    - s_axis_tdata[12] + NET s_axis_tdata[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 153948 120 ) N ;
    - s_axis_tdata[13] + NET s_axis_tdata[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 154524 120 ) N ;
    - s_axis_tdata[14] + NET s_axis_tdata[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 155100 120 ) N ;
    - s_axis_tdata[15] + NET s_axis_tdata[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 155676 120 ) N ;
    - s_axis_tdata[16] + NET s_axis_tdata[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 156252 120 ) N ;
    - s_axis_tdata[17] + NET s_axis_tdata[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 156828 120 ) N ;
    - s_axis_tdata[18] + NET s_axis_tdata[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 157404 120 ) N ;
    - s_axis_tdata[19] + NET s_axis_tdata[19] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 157980 120 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 147612 120 ) N ;
    - s_axis_tdata[20] + NET s_axis_tdata[20] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 158556 120 ) N ;
    - s_axis_tdata[21] + NET s_axis_tdata[21] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 159132 120 ) N ;
    - s_axis_tdata[22] + NET s_axis_tdata[22] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 159708 120 ) N ;
    - s_axis_tdata[23] + NET s_axis_tdata[23] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 160284 120 ) N ;
    - s_axis_tdata[24] + NET s_axis_tdata[24] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 160860 120 ) N ;
    - s_axis_tdata[25] + NET s_axis_tdata[25] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 161436 120 ) N ;
    - s_axis_tdata[26] + NET s_axis_tdata[26] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 162012 120 ) N ;
    - s_axis_tdata[27] + NET s_axis_tdata[27] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 162588 120 ) N ;
    - s_axis_tdata[28] + NET s_axis_tdata[28] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 163164 120 ) N ;
    - s_axis_tdata[29] + NET s_axis_tdata[29] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 163740 120 ) N ;
    - s_axis_tdata[2] + NET s_axis_tdata[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 148188 120 ) N ;
    - s_axis_tdata[30] + NET s_axis_tdata[30] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 164316 120 ) N ;
    - s_axis_tdata[31] + NET s_axis_tdata[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 164892 120 ) N ;
    - s_axis_tdata[32] + NET s_axis_tdata[32] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 165468 120 ) N ;
    - s_axis_tdata[33] + NET s_axis_tdata[33] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 166044 120 ) N ;
    - s_axis_tdata[34] + NET s_axis_tdata[34] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 166620 120 ) N ;
    - s_axis_tdata[35] + NET s_axis_tdata[35] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 167196 120 ) N ;
    - s_axis_tdata[36] + NET s_axis_tdata[36] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 167772 120 ) N ;
    - s_axis_tdata[37] + NET s_axis_tdata[37] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 168348 120 ) N ;
    - s_axis_tdata[38] + NET s_axis_tdata[38] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 168924 120 ) N ;
    - s_axis_tdata[39] + NET s_axis_tdata[39] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 169500 120 ) N ;
    - s_axis_tdata[3] + NET s_axis_tdata[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 149340 120 ) N ;
    - s_axis_tdata[40] + NET s_axis_tdata[40] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 170076 120 ) N ;
    - s_axis_tdata[41] + NET s_axis_tdata[41] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 170652 120 ) N ;
    - s_axis_tdata[42] + NET s_axis_tdata[42] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 171228 120 ) N ;
    - s_axis_tdata[43] + NET s_axis_tdata[43] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 171804 120 ) N ;
    - s_axis_tdata[44] + NET s_axis_tdata[44] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 172380 120 ) N ;
    - s_axis_tdata[45] + NET s_axis_tdata[45] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 172956 120 ) N ;
    - s_axis_tdata[46] + NET s_axis_tdata[46] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 173532 120 ) N ;
    - s_axis_tdata[47] + NET s_axis_tdata[47] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 174108 120 ) N ;
    - s_axis_tdata[48] + NET s_axis_tdata[48] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 174684 120 ) N ;
    - s_axis_tdata[49] + NET s_axis_tdata[49] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 175260 120 ) N ;
    - s_axis_tdata[4] + NET s_axis_tdata[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 148764 120 ) N ;
    - s_axis_tdata[50] + NET s_axis_tdata[50] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 175836 120 ) N ;
    - s_axis_tdata[51] + NET s_axis_tdata[51] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 176412 120 ) N ;
    - s_axis_tdata[52] + NET s_axis_tdata[52] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 176988 120 ) N ;
    - s_axis_tdata[53] + NET s_axis_tdata[53] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 177564 120 ) N ;
    - s_axis_tdata[54] + NET s_axis_tdata[54] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 178140 120 ) N ;
    - s_axis_tdata[55] + NET s_axis_tdata[55] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 178716 120 ) N ;
    - s_axis_tdata[56] + NET s_axis_tdata[56] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 179292 120 ) N ;
    - s_axis_tdata[57] + NET s_axis_tdata[57] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 179868 120 ) N ;
    - s_axis_tdata[58] + NET s_axis_tdata[58] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 180444 120 ) N ;
    - s_axis_tdata[59] + NET s_axis_tdata[59] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 181020 120 ) N ;
    - s_axis_tdata[5] + NET s_axis_tdata[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 149916 120 ) N ;
    - s_axis_tdata[60] + NET s_axis_tdata[60] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 181596 120 ) N ;
    - s_axis_tdata[61] + NET s_axis_tdata[61] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 182172 120 ) N ;
    - s_axis_tdata[62] + NET s_axis_tdata[62] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 182748 120 ) N ;
    - s_axis_tdata[63] + NET s_axis_tdata[63] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 183324 120 ) N ;
    - s_axis_tdata[6] + NET s_axis_tdata[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 150492 120 ) N ;
    - s_axis_tdata[7] + NET s_axis_tdata[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 151068 120 ) N ;
    - s_axis_tdata[8] + NET s_axis_tdata[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 151644 120 ) N ;
    - s_axis_tdata[9] + NET s_axis_tdata[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 152220 120 ) N ;
    - s_axis_tlast + NET s_axis_tlast + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 184476 120 ) N ;
    - s_axis_tready + NET s_axis_tready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 185628 120 ) N ;
    - s_axis_tuser + NET s_axis_tuser + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 183900 120 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 185052 120 ) N ;
END PINS
END DESIGN
