VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_stage.q_reg\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_stage_ram.bank\[0\].u_ram fakeregfile_128x64 + FIXED ( 8000 2000 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
