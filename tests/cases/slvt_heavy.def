VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_a INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b NAND2x1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_c BUFx4_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_d SDFHx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_fill FILLER_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
