VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 6 ;
    - u_bitmap fakeram_256x128 + FIXED ( 0 8640 ) FN ;
    - state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 50040 ) N ;
    - state_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 50310 ) FS ;
    - u_reset_sync.sync_first$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 40000 50040 ) N ;
    - u_reset_sync.sync_second$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 40000 50310 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 25000 50040 ) N ;
END COMPONENTS
PINS 3 ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 30012 0 ) N ;
    - res_dma_valid + NET res_dma_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 30012 100000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -30000 -144 ) ( 30000 144 )
        + FIXED ( 30000 2700 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER V4 RECT ( 0 8640 ) ( 16720 92640 ) ;
END BLOCKAGES
END DESIGN
