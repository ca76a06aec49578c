VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
