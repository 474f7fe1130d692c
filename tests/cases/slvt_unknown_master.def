VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxv_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 15 ;
    - u_ram0 fakeram_256x64 + FIXED ( 0 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 11000 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 11108 0 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 11162 0 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - _102_ NAND2x1_ASAP7_75t_R + PLACED ( 12200 0 ) N ;
    - _103_ AO21x1_ASAP7_75t_L + PLACED ( 12400 0 ) N ;
    - _104_ OA21x2_ASAP7_75t_L + PLACED ( 12800 0 ) N ;
    - _105_ BUFx2_ASAP7_75t_SL + PLACED ( 13200 0 ) N ;
    - _106_ AND2x2_ASAP7_75t_SL + PLACED ( 13600 0 ) N ;
    - _107_ TIELOx1_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
    - \u_front.state_q[0]$_DFF_P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 14200 0 ) N ;
    - \u_front.state_q[1]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 15200 0 ) N ;
    - clkgate_0 ICGx1_ASAP7_75t_R + PLACED ( 16200 0 ) N ;
    - _108_ XOR2x2_ASAP7_75t_LP + PLACED ( 17200 0 ) FS ;
END COMPONENTS
END DESIGN
