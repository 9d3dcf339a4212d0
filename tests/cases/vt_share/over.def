VERSION 5.8 ;
DESIGN case ;
COMPONENTS 5 ;
    - a BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - b BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - c NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - d INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - f1 FILLER_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
