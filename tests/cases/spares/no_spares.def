VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 55000 ) ;
COMPONENTS 5 ;
    - u_ram fakeregfile_64x64 + FIXED ( 2052 2160 ) MY ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 12420 2160 ) N ;
    - u_core_1 NAND2x1_ASAP7_75t_L + PLACED ( 40014 20250 ) N ;
    - u_core_2 SDFHx1_ASAP7_75t_L + PLACED ( 65016 30240 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 90018 50220 ) FS ;
END COMPONENTS
END DESIGN
