VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - spare_1 INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 2160 ) ( 10000 2160 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( u1 A ) + USE CLOCK
      + ROUTED M4 ( 1000 3048 ) ( 3000 * ) VIA45
      NEW M5 ( 3000 3000 ) ( * 4000 ) ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1500 ) ( 3100 * ) ;
    - b ( u2 Y ) ( spare_1 A ) + USE SIGNAL
      + ROUTED M2 ( 3100 1600 ) ( 5000 * ) ;
    - c ( spare_1 Y ) + USE SIGNAL ;
    - tie + USE SIGNAL ;
END NETS
END DESIGN
