VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 40320 ) ;
ROW ROW_0 CoreSite 1920 3780 N DO 76 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 7560 FS DO 76 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 1920 3780 ) N ;
    - u_unit/hold2 sg13g2_dlygate4sd3_1 + PLACED ( 9600 3780 ) N ;
    - u_unit/buffer sg13g2_buf_1 + PLACED ( 1920 7560 ) FS ;
    - u_unit/flop sg13g2_sdfrbpq_1 + PLACED ( 9600 7560 ) FS ;
END COMPONENTS
END DESIGN
