# Small block with 24 clock gates, too few for its spare group, for make check-spare-cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 28080 ) ;
COMPONENTS 45 ;
    - u_gate\[0\] ICGx8DC_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - u_gate\[1\] ICGx8DC_ASAP7_75t_R + PLACED ( 10592 0 ) N ;
    - u_gate\[2\] ICGx8DC_ASAP7_75t_R + PLACED ( 13184 0 ) N ;
    - u_gate\[3\] ICGx8DC_ASAP7_75t_R + PLACED ( 15776 0 ) N ;
    - u_gate\[4\] ICGx8DC_ASAP7_75t_R + PLACED ( 24000 0 ) N ;
    - u_gate\[5\] ICGx8DC_ASAP7_75t_R + PLACED ( 26592 0 ) N ;
    - u_gate\[6\] ICGx8DC_ASAP7_75t_R + PLACED ( 29184 0 ) N ;
    - u_gate\[7\] ICGx8DC_ASAP7_75t_R + PLACED ( 31776 0 ) N ;
    - u_gate\[8\] ICGx8DC_ASAP7_75t_R + PLACED ( 8000 270 ) FS ;
    - u_gate\[9\] ICGx8DC_ASAP7_75t_R + PLACED ( 10592 270 ) FS ;
    - u_gate\[10\] ICGx8DC_ASAP7_75t_R + PLACED ( 13184 270 ) FS ;
    - u_gate\[11\] ICGx8DC_ASAP7_75t_R + PLACED ( 15776 270 ) FS ;
    - u_gate\[12\] ICGx8DC_ASAP7_75t_R + PLACED ( 24000 270 ) FS ;
    - u_gate\[13\] ICGx8DC_ASAP7_75t_R + PLACED ( 26592 270 ) FS ;
    - u_gate\[14\] ICGx8DC_ASAP7_75t_R + PLACED ( 29184 270 ) FS ;
    - u_gate\[15\] ICGx8DC_ASAP7_75t_R + PLACED ( 31776 270 ) FS ;
    - u_gate\[16\] ICGx8DC_ASAP7_75t_R + PLACED ( 8000 540 ) N ;
    - u_gate\[17\] ICGx8DC_ASAP7_75t_R + PLACED ( 10592 540 ) N ;
    - u_gate\[18\] ICGx8DC_ASAP7_75t_R + PLACED ( 13184 540 ) N ;
    - u_gate\[19\] ICGx8DC_ASAP7_75t_R + PLACED ( 15776 540 ) N ;
    - u_gate\[20\] ICGx8DC_ASAP7_75t_R + PLACED ( 24000 540 ) N ;
    - u_gate\[21\] ICGx8DC_ASAP7_75t_R + PLACED ( 26592 540 ) N ;
    - u_gate\[22\] ICGx8DC_ASAP7_75t_R + PLACED ( 29184 540 ) N ;
    - u_gate\[23\] ICGx8DC_ASAP7_75t_R + PLACED ( 31776 540 ) N ;
    - spare_g000_inv1 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 20000 1080 ) N ;
    - spare_g000_inv4 INVx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 20162 1080 ) N ;
    - spare_g000_buf2 BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 20486 1080 ) N ;
    - spare_g000_buf4 BUFx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 20756 1080 ) N ;
    - spare_g000_nand2 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 21134 1080 ) N ;
    - spare_g000_nor2 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 21458 1080 ) N ;
    - spare_g000_and2 AND2x2_ASAP7_75t_R + SOURCE DIST + PLACED ( 21782 1080 ) N ;
    - spare_g000_or2 OR2x2_ASAP7_75t_R + SOURCE DIST + PLACED ( 22106 1080 ) N ;
    - spare_g000_aoi21 AOI21x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 20000 1350 ) FS ;
    - spare_g000_oai22 OAI22x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 20432 1350 ) FS ;
    - spare_g000_xor2 XOR2x2_ASAP7_75t_R + SOURCE DIST + PLACED ( 20972 1350 ) FS ;
    - spare_g000_ao22 AO22x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 21566 1350 ) FS ;
    - spare_g000_sdf SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 20000 1620 ) N ;
    - spare_g000_icg ICGx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 21350 1620 ) N ;
    - spare_g000_tiehi TIEHIx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 22322 1620 ) N ;
    - spare_g000_tielo TIELOx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 22484 1620 ) N ;
    - u_regfile fakeregfile_64x64 + FIXED ( 36000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 57000 270 ) FS ;
    - DECAP_0 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 52000 540 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 58000 810 ) FS ;
END COMPONENTS
END DESIGN
