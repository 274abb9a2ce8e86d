VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nbu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3663 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 197370 N DO 3663 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - cell_0 BUFx24_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - macro_0 fakeram_256x128 + FIXED ( 20000 20000 ) N ;
END COMPONENTS
END DESIGN
