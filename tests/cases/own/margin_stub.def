# A pin's stub crosses the west ring margin with a 2 um jog, which passes
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19200 15120 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 20 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 20 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
- u0 sg13g2_buf_1 + PLACED ( 4800 3780 ) FS ;
- u1 sg13g2_buf_1 + PLACED ( 6720 3780 ) FS ;
- u2 sg13g2_buf_1 + PLACED ( 8640 3780 ) FS ;
- u3 sg13g2_inv_1 + PLACED ( 10560 3780 ) FS ;
- u4 sg13g2_fill_2 + PLACED ( 12000 3780 ) FS ;
- u5 sg13g2_fill_2 + PLACED ( 12960 3780 ) FS ;
- u6 sg13g2_inv_1 + PLACED ( 4800 7560 ) N ;
- u7 sg13g2_inv_1 + PLACED ( 6240 7560 ) N ;
- u8 sg13g2_decap_4 + PLACED ( 7680 7560 ) N ;
- u9 sg13g2_decap_4 + PLACED ( 9600 7560 ) N ;
END COMPONENTS
NETS 2 ;
- link ( u0 X ) ( u1 A )
  + ROUTED Metal2 ( 6000 5670 ) ( 7200 * ) ;
- edge ( PIN edge ) ( u0 A )
  + ROUTED Metal3 ( 0 6000 ) ( 2400 * )
  NEW Metal2 ( 2400 6000 ) ( * 4000 )
  NEW Metal3 ( 2400 4000 ) ( 5000 * ) ;
END NETS
END DESIGN
