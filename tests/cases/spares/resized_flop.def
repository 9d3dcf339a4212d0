VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 55000 ) ;
COMPONENTS 18 ;
    - u_ram fakeregfile_64x64 + FIXED ( 2052 2160 ) MY ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 12420 2160 ) N ;
    - u_core_1 NAND2x1_ASAP7_75t_L + PLACED ( 40014 20250 ) N ;
    - u_core_2 SDFHx1_ASAP7_75t_L + PLACED ( 65016 30240 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 90018 50220 ) FS ;
    - spare_0_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 50004 24840 ) N ;
    - spare_0_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 50166 24840 ) N ;
    - spare_0_nand2_2 NAND2x1_ASAP7_75t_R + FIXED ( 50490 24840 ) N ;
    - spare_0_aoi22_1 AOI22x1_ASAP7_75t_R + FIXED ( 50814 24840 ) N ;
    - spare_0_inv_1 INVx1_ASAP7_75t_R + FIXED ( 51354 24840 ) N ;
    - spare_0_inv_2 INVx1_ASAP7_75t_R + FIXED ( 51516 24840 ) N ;
    - spare_0_xor2_1 XOR2x1_ASAP7_75t_R + FIXED ( 51678 24840 ) N ;
    - spare_0_buf_1 BUFx2_ASAP7_75t_R + FIXED ( 52326 24840 ) N ;
    - spare_0_flop_1 SDFHx2_ASAP7_75t_R + FIXED ( 52596 24840 ) N ;
    - spare_0_oai22_1 OAI22x1_ASAP7_75t_R + FIXED ( 53946 24840 ) N ;
    - spare_0_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 54486 24840 ) N ;
    - spare_0_nor2_2 NOR2x1_ASAP7_75t_R + FIXED ( 54810 24840 ) N ;
    - spare_0_tiehi_1 TIEHIx1_ASAP7_75t_R + FIXED ( 55134 24840 ) N ;
END COMPONENTS
END DESIGN
