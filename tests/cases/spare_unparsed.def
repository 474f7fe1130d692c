# Small block with a component written over two lines, for make check-spare-cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 28080 ) ;
COMPONENTS 117 ;
    - u_gate\[0\] ICGx8DC_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - u_gate\[1\] ICGx8DC_ASAP7_75t_R + PLACED ( 10592 0 ) N ;
    - u_gate\[2\] ICGx8DC_ASAP7_75t_R + PLACED ( 13184 0 ) N ;
    - u_gate\[3\] ICGx8DC_ASAP7_75t_R + PLACED ( 15776 0 ) N ;
    - u_gate\[4\] ICGx8DC_ASAP7_75t_R + PLACED ( 24000 0 ) N ;
    - u_gate\[5\] ICGx8DC_ASAP7_75t_R
      + PLACED ( 26592 0 ) N ;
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
    - u_gate\[24\] ICGx8DC_ASAP7_75t_R + PLACED ( 8000 810 ) FS ;
    - u_gate\[25\] ICGx8DC_ASAP7_75t_R + PLACED ( 10592 810 ) FS ;
    - u_gate\[26\] ICGx8DC_ASAP7_75t_R + PLACED ( 13184 810 ) FS ;
    - u_gate\[27\] ICGx8DC_ASAP7_75t_R + PLACED ( 15776 810 ) FS ;
    - u_gate\[28\] ICGx8DC_ASAP7_75t_R + PLACED ( 24000 810 ) FS ;
    - u_gate\[29\] ICGx8DC_ASAP7_75t_R + PLACED ( 26592 810 ) FS ;
    - u_gate\[30\] ICGx8DC_ASAP7_75t_R + PLACED ( 29184 810 ) FS ;
    - u_gate\[31\] ICGx8DC_ASAP7_75t_R + PLACED ( 31776 810 ) FS ;
    - u_gate\[32\] ICGx8DC_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - u_gate\[33\] ICGx8DC_ASAP7_75t_R + PLACED ( 10592 1080 ) N ;
    - u_gate\[34\] ICGx8DC_ASAP7_75t_R + PLACED ( 13184 1080 ) N ;
    - u_gate\[35\] ICGx8DC_ASAP7_75t_R + PLACED ( 15776 1080 ) N ;
    - u_gate\[36\] ICGx8DC_ASAP7_75t_R + PLACED ( 24000 1080 ) N ;
    - u_gate\[37\] ICGx8DC_ASAP7_75t_R + PLACED ( 26592 1080 ) N ;
    - u_gate\[38\] ICGx8DC_ASAP7_75t_R + PLACED ( 29184 1080 ) N ;
    - u_gate\[39\] ICGx8DC_ASAP7_75t_R + PLACED ( 31776 1080 ) N ;
    - u_gate\[40\] ICGx8DC_ASAP7_75t_R + PLACED ( 8000 1350 ) FS ;
    - u_gate\[41\] ICGx8DC_ASAP7_75t_R + PLACED ( 10592 1350 ) FS ;
    - u_gate\[42\] ICGx8DC_ASAP7_75t_R + PLACED ( 13184 1350 ) FS ;
    - u_gate\[43\] ICGx8DC_ASAP7_75t_R + PLACED ( 15776 1350 ) FS ;
    - u_gate\[44\] ICGx8DC_ASAP7_75t_R + PLACED ( 24000 1350 ) FS ;
    - u_gate\[45\] ICGx8DC_ASAP7_75t_R + PLACED ( 26592 1350 ) FS ;
    - u_gate\[46\] ICGx8DC_ASAP7_75t_R + PLACED ( 29184 1350 ) FS ;
    - u_gate\[47\] ICGx8DC_ASAP7_75t_R + PLACED ( 31776 1350 ) FS ;
    - u_gate\[48\] ICGx8DC_ASAP7_75t_R + PLACED ( 8000 1620 ) N ;
    - u_gate\[49\] ICGx8DC_ASAP7_75t_R + PLACED ( 10592 1620 ) N ;
    - u_gate\[50\] ICGx8DC_ASAP7_75t_R + PLACED ( 13184 1620 ) N ;
    - u_gate\[51\] ICGx8DC_ASAP7_75t_R + PLACED ( 15776 1620 ) N ;
    - u_gate\[52\] ICGx8DC_ASAP7_75t_R + PLACED ( 24000 1620 ) N ;
    - u_gate\[53\] ICGx8DC_ASAP7_75t_R + PLACED ( 26592 1620 ) N ;
    - u_gate\[54\] ICGx8DC_ASAP7_75t_R + PLACED ( 29184 1620 ) N ;
    - u_gate\[55\] ICGx8DC_ASAP7_75t_R + PLACED ( 31776 1620 ) N ;
    - u_gate\[56\] ICGx8DC_ASAP7_75t_R + PLACED ( 8000 1890 ) FS ;
    - u_gate\[57\] ICGx8DC_ASAP7_75t_R + PLACED ( 10592 1890 ) FS ;
    - u_gate\[58\] ICGx8DC_ASAP7_75t_R + PLACED ( 13184 1890 ) FS ;
    - u_gate\[59\] ICGx8DC_ASAP7_75t_R + PLACED ( 15776 1890 ) FS ;
    - u_gate\[60\] ICGx8DC_ASAP7_75t_R + PLACED ( 24000 1890 ) FS ;
    - u_gate\[61\] ICGx8DC_ASAP7_75t_R + PLACED ( 26592 1890 ) FS ;
    - u_gate\[62\] ICGx8DC_ASAP7_75t_R + PLACED ( 29184 1890 ) FS ;
    - u_gate\[63\] ICGx8DC_ASAP7_75t_R + PLACED ( 31776 1890 ) FS ;
    - u_gate\[64\] ICGx8DC_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - u_gate\[65\] ICGx8DC_ASAP7_75t_R + PLACED ( 10592 2160 ) N ;
    - u_gate\[66\] ICGx8DC_ASAP7_75t_R + PLACED ( 13184 2160 ) N ;
    - u_gate\[67\] ICGx8DC_ASAP7_75t_R + PLACED ( 15776 2160 ) N ;
    - u_gate\[68\] ICGx8DC_ASAP7_75t_R + PLACED ( 24000 2160 ) N ;
    - u_gate\[69\] ICGx8DC_ASAP7_75t_R + PLACED ( 26592 2160 ) N ;
    - u_gate\[70\] ICGx8DC_ASAP7_75t_R + PLACED ( 29184 2160 ) N ;
    - u_gate\[71\] ICGx8DC_ASAP7_75t_R + PLACED ( 31776 2160 ) N ;
    - u_gate\[72\] ICGx8DC_ASAP7_75t_R + PLACED ( 8000 2430 ) FS ;
    - u_gate\[73\] ICGx8DC_ASAP7_75t_R + PLACED ( 10592 2430 ) FS ;
    - u_gate\[74\] ICGx8DC_ASAP7_75t_R + PLACED ( 13184 2430 ) FS ;
    - u_gate\[75\] ICGx8DC_ASAP7_75t_R + PLACED ( 15776 2430 ) FS ;
    - u_gate\[76\] ICGx8DC_ASAP7_75t_R + PLACED ( 24000 2430 ) FS ;
    - u_gate\[77\] ICGx8DC_ASAP7_75t_R + PLACED ( 26592 2430 ) FS ;
    - u_gate\[78\] ICGx8DC_ASAP7_75t_R + PLACED ( 29184 2430 ) FS ;
    - u_gate\[79\] ICGx8DC_ASAP7_75t_R + PLACED ( 31776 2430 ) FS ;
    - u_gate\[80\] ICGx8DC_ASAP7_75t_R + PLACED ( 8000 2700 ) N ;
    - u_gate\[81\] ICGx8DC_ASAP7_75t_R + PLACED ( 10592 2700 ) N ;
    - u_gate\[82\] ICGx8DC_ASAP7_75t_R + PLACED ( 13184 2700 ) N ;
    - u_gate\[83\] ICGx8DC_ASAP7_75t_R + PLACED ( 15776 2700 ) N ;
    - u_gate\[84\] ICGx8DC_ASAP7_75t_R + PLACED ( 24000 2700 ) N ;
    - u_gate\[85\] ICGx8DC_ASAP7_75t_R + PLACED ( 26592 2700 ) N ;
    - u_gate\[86\] ICGx8DC_ASAP7_75t_R + PLACED ( 29184 2700 ) N ;
    - u_gate\[87\] ICGx8DC_ASAP7_75t_R + PLACED ( 31776 2700 ) N ;
    - u_gate\[88\] ICGx8DC_ASAP7_75t_R + PLACED ( 8000 2970 ) FS ;
    - u_gate\[89\] ICGx8DC_ASAP7_75t_R + PLACED ( 10592 2970 ) FS ;
    - u_gate\[90\] ICGx8DC_ASAP7_75t_R + PLACED ( 13184 2970 ) FS ;
    - u_gate\[91\] ICGx8DC_ASAP7_75t_R + PLACED ( 15776 2970 ) FS ;
    - u_gate\[92\] ICGx8DC_ASAP7_75t_R + PLACED ( 24000 2970 ) FS ;
    - u_gate\[93\] ICGx8DC_ASAP7_75t_R + PLACED ( 26592 2970 ) FS ;
    - u_gate\[94\] ICGx8DC_ASAP7_75t_R + PLACED ( 29184 2970 ) FS ;
    - u_gate\[95\] ICGx8DC_ASAP7_75t_R + PLACED ( 31776 2970 ) FS ;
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
