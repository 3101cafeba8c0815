VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small
  CLASS BLOCK ;
  FOREIGN small 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 6.036 0.192 6.060 ;
    END
  END clk
  PIN a
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 8.052 0.192 8.076 ;
    END
  END a
  PIN y_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.608 4.020 10.8 4.044 ;
    END
  END y_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 7.0 0.5 7.12 10.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 9.0 0.5 9.12 10.3 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 5.4 0 10.8 5.4 ;
      RECT 0 5.4 10.8 10.8 ;
    LAYER M2 ;
      RECT 5.4 0 10.8 5.4 ;
      RECT 0 5.4 10.8 10.8 ;
    LAYER M3 ;
      RECT 5.4 0 10.8 5.4 ;
      RECT 0 5.4 10.8 10.8 ;
  END
END small

END LIBRARY
