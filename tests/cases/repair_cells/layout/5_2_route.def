VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 4 ;
    - q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1215 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 2295 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 10800 1215 ) N ;
END PINS
NETS 6 ;
    - a ( PIN a ) ( load_slew1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 1215 ) ( 1107 * )
      NEW M1 ( 1107 1215 ) VIA12 ;
    - net1 ( load_slew1 Y ) ( q_reg D ) + USE SIGNAL
      + ROUTED M2 ( 1269 1215 ) ( 2187 * ) ;
    - clk ( PIN clk ) ( q_reg CLK ) + USE CLOCK
      + ROUTED M3 ( 0 2295 ) ( 2241 * ) ;
    - n1 ( q_reg QN ) ( _1_ A ) + USE SIGNAL
      + ROUTED M2 ( 3969 1215 ) ( 4347 * ) ;
    - y_int ( _1_ Y ) ( hold2 A ) + USE SIGNAL
      + ROUTED M2 ( 4455 1215 ) ( 6507 * ) RECT ( -9 -9 9 9 ) ;
    - y ( hold2 Y ) ( PIN y ) + USE SIGNAL
      + ROUTED M4 ( 6669 1215 ) ( 10800 * ) ;
END NETS
END DESIGN
