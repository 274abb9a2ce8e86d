VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nbu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 2484 2160 ) N ;
    - slow_0 INVx1_ASAP7_75t_R + PLACED ( 2808 2160 ) N ;
    - slow_1 INVx1_ASAP7_75t_R + PLACED ( 3132 2160 ) N ;
    - slow_2 INVx1_ASAP7_75t_R + PLACED ( 3456 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 3780 2160 ) N ;
END COMPONENTS
END DESIGN
