VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.0 9.916 5.024 10.0 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.096 9.916 5.12 10.0 ;
    END
  END b
  PIN c
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.0 5.0 0.084 5.024 ;
    END
  END c
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.0 1.0 20.0 1.5 ;
    END
  END VDD
  OBS
    LAYER M4 ;
      RECT  0.084 5.0 0.5 5.024 ;
      RECT  2 2 18 8 ;
    LAYER M5 ;
      RECT  5.0 9.881 5.024 10.0 ;
      RECT  5.0 9.5 5.12 9.7 ;
      RECT  5.0 9.7 5.12 9.916 ;
      RECT  5.2 9.9 5.224 10.0 ;
    LAYER M6 ;
      RECT  0.0 1.0 20.0 1.5 ;
  END
END small

END LIBRARY
