VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nbu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1030 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + FIRM ( 2160 2160 ) N ;
    - near_0 BUFx24_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - near_1 BUFx24_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - near_2 BUFx24_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - far_0 BUFx24_ASAP7_75t_R + PLACED ( 45360 2160 ) N ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 54000 2160 ) N ;
END COMPONENTS
END DESIGN
