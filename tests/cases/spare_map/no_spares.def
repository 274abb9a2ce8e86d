VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nbu_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
COMPONENTS 3 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 30000 10800 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 31000 10800 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 32000 10800 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( u_and Y ) ( u_inv A ) + USE SIGNAL ;
END NETS
END DESIGN
