# Routed, 52.9% without its fill and decap cells, inside the band
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19200 15120 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 17 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 17 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
- u0 sg13g2_buf_1 + PLACED ( 4800 3780 ) FS ;
- u1 sg13g2_buf_1 + PLACED ( 6720 3780 ) FS ;
- u2 sg13g2_buf_1 + PLACED ( 8640 3780 ) FS ;
- u3 sg13g2_inv_1 + PLACED ( 10560 3780 ) FS ;
- u4 sg13g2_fill_2 + PLACED ( 12000 3780 ) FS ;
- u6 sg13g2_inv_1 + PLACED ( 4800 7560 ) N ;
- u8 sg13g2_decap_4 + PLACED ( 6240 7560 ) N ;
- u9 sg13g2_decap_4 + PLACED ( 8160 7560 ) N ;
END COMPONENTS
NETS 1 ;
- link ( u0 X ) ( u1 A )
  + ROUTED Metal2 ( 6000 5670 ) ( 7200 * ) ;
END NETS
END DESIGN
