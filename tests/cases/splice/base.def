VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - via_a + RECT M1 ( -10 -10 ) ( 10 10 ) + RECT M2 ( -10 -10 ) ( 10 10 ) ;
END VIAS
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
END COMPONENTS
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1100 ) ( 3000 * ) ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL ;
    - held ( u3 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M4 ( 5000 1200 ) ( 1000 * ) ;
END NETS
END DESIGN
