# core_pll abstract: signal pins on the west edge (M4), supplies on M7
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO core_pll
  CLASS BLOCK ;
  FOREIGN core_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.136 0.192 11.160 ;
    END
  END ref_clk
  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.096 0.192 12.120 ;
    END
  END reset
  PIN bypass
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.056 0.192 13.080 ;
    END
  END bypass
  PIN mult[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.016 0.192 14.040 ;
    END
  END mult[0]
  PIN mult[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.976 0.192 15.000 ;
    END
  END mult[1]
  PIN mult[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.936 0.192 15.960 ;
    END
  END mult[2]
  PIN mult[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.896 0.192 16.920 ;
    END
  END mult[3]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.856 0.192 17.880 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.816 0.192 18.840 ;
    END
  END clk_out
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2.240 0.000 2.784 30.000 ;
        RECT 12.224 0.000 12.768 30.000 ;
        RECT 22.208 0.000 22.752 30.000 ;
        RECT 32.256 0.000 32.800 30.000 ;
    END
  END VDDPLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 7.232 0.000 7.776 30.000 ;
        RECT 17.216 0.000 17.760 30.000 ;
        RECT 27.200 0.000 27.744 30.000 ;
        RECT 37.248 0.000 37.792 30.000 ;
    END
  END VSS
  # Signals enter only through the M4 notches at the pins; the M7 gaps
  # beside the supply stripes are too narrow for a wire.
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 0.264 0.000 40.000 30.000 ;
      RECT 0.000 0.000 0.264 11.064 ;
      RECT 0.000 11.232 0.264 12.024 ;
      RECT 0.000 12.192 0.264 12.984 ;
      RECT 0.000 13.152 0.264 13.944 ;
      RECT 0.000 14.112 0.264 14.904 ;
      RECT 0.000 15.072 0.264 15.864 ;
      RECT 0.000 16.032 0.264 16.824 ;
      RECT 0.000 16.992 0.264 17.784 ;
      RECT 0.000 17.952 0.264 18.744 ;
      RECT 0.000 18.912 0.264 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 2.168 30.000 ;
      RECT 2.856 0.000 7.160 30.000 ;
      RECT 7.848 0.000 12.152 30.000 ;
      RECT 12.840 0.000 17.144 30.000 ;
      RECT 17.832 0.000 22.136 30.000 ;
      RECT 22.824 0.000 27.128 30.000 ;
      RECT 27.816 0.000 32.184 30.000 ;
      RECT 32.872 0.000 37.176 30.000 ;
      RECT 37.864 0.000 40.000 30.000 ;
  END
END core_pll

END LIBRARY
