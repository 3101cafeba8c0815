VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tiny
  CLASS BLOCK ;
  FOREIGN tiny 0 0 ;
  SIZE 2.16 BY 2.16 ;
  OBS
    LAYER M1 ;
      RECT 0 0 2.16 2.16 ;
  END
END tiny

END LIBRARY
