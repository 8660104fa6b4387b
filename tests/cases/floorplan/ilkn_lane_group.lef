VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ilkn_lane_group
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50 BY 20 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.988 19.916 25.012 20.0 ;
    END
  END core_clk
END ilkn_lane_group

END LIBRARY
