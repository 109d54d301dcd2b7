VERSION 5.8 ;
DESIGN lane_outline_square ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 49000 FS DO 900 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_a INVx2_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - u_b NAND2x1_ASAP7_75t_L + PLACED ( 1540 540 ) N ;
    - u_c BUFx4_ASAP7_75t_L + PLACED ( 2540 540 ) N ;
END COMPONENTS
END DESIGN
