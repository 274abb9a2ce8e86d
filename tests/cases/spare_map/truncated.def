VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nbu_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
COMPONENTS 3 ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + FIXED ( 10000 5400 ) N ;
    - spare_0_invx1_1 INVx1_ASAP7_75t_R + FIXED ( 11000 5400 ) N ;
    - spare_0_nand2x1_1 NAND2x1_ASAP7_75t_R + FIXED ( 14000 5400 )
END COMPONENTS
NETS 1 ;
    - spare_0_tie_low ( spare_0_tie L ) ( spare_0_invx1_1 A ) ( spare_0_nand2x1_1 A ) ( spare_0_nand2x1_1 B ) + USE SIGNAL ;
END NETS
END DESIGN
