VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aligner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2147040 1441440 ) ;
COMPONENTS 1 ;
    - g_record[0].u_lo.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) E ;
END COMPONENTS
PINS 2 ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -130 ) ( 130 130 )
        + PLACED ( 0 700000 ) N ;
    - tpl_valid + NET tpl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 1000000 0 ) N ;
END PINS
END DESIGN
