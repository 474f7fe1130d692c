# The small top with its PLL 10 um further east, so its halo leaves 10 um of the gap
# between the east partitions open
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 161600 100000 ) ;
COMPONENTS 9 ;
    - u_south partition_wide + FIXED ( 5000 10000 ) N ;
    - u_middle partition_wide + FIXED ( 5000 40000 ) N ;
    - u_north partition_wide + FIXED ( 5000 72000 ) N ;
    - u_east_south partition_short + FIXED ( 75000 5000 ) N ;
    - u_east_north partition_short + FIXED ( 75000 73000 ) FS ;
    - u_column partition_column + FIXED ( 137000 5000 ) N ;
    - u_pll core_pll + FIXED ( 90000 40000 ) N ;
    - state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 66000 15120 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 130000 20040 ) N ;
END COMPONENTS
PINS 1 ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 30012 0 ) N ;
END PINS
END DESIGN
