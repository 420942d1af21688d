# the outline sized again at 52% for 0.08 mm2 less cell area, with the taps spread over its width
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_resized ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1559040 2339820 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3206 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 3206 BY 1 STEP 480 0 ;
ROW ROW_612 CoreSite 10080 2324700 N DO 3206 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_unit/cell sg13g2_inv_1 + PLACED ( 10080 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( 237840 2338180 ) ( 257840 2339820 )
        + LAYER TopMetal1 ( 237840 0 ) ( 257840 1640 )
        + LAYER TopMetal1 ( 757520 2338180 ) ( 777520 2339820 )
        + LAYER TopMetal1 ( 757520 0 ) ( 777520 1640 )
        + LAYER TopMetal1 ( 1277200 2338180 ) ( 1297200 2339820 )
        + LAYER TopMetal1 ( 1277200 0 ) ( 1297200 1640 )
        + FIXED ( 0 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( 261840 2338180 ) ( 281840 2339820 )
        + LAYER TopMetal1 ( 261840 0 ) ( 281840 1640 )
        + LAYER TopMetal1 ( 781520 2338180 ) ( 801520 2339820 )
        + LAYER TopMetal1 ( 781520 0 ) ( 801520 1640 )
        + LAYER TopMetal1 ( 1301200 2338180 ) ( 1321200 2339820 )
        + LAYER TopMetal1 ( 1301200 0 ) ( 1321200 1640 )
        + FIXED ( 0 0 ) N ;
END PINS
END DESIGN
