VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_source BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_sink BUFx2_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - spare_g001_tielo TIELOx1_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
    - spare_g001_inv1 INVx1_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - spare_g001_inv4 INVx4_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - spare_g001_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 8100 0 ) N ;
END COMPONENTS
PINS 2 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -36 ) ( 36 36 )
      + PLACED ( 0 1350 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -36 ) ( 36 36 )
      + PLACED ( 10800 1350 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - in_a ( PIN in_a ) ( u_source A ) + USE SIGNAL ;
    - n_mid ( u_source Y ) ( u_sink A ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( u_sink Y ) + USE SIGNAL ;
    - spare_g001_low ( spare_g001_tielo L ) ( spare_g001_inv1 A ) ( spare_g001_inv4 A ) ( spare_g001_nand2 A ) ( spare_g001_nand2 B ) + USE SIGNAL ;
END NETS
END DESIGN
