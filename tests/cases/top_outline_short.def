VERSION 5.8 ;
DESIGN top_outline_short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 385776 226800 ) ;
ROW ROW_0 asap7sc7p5t 0 78840 N DO 893 BY 1 STEP 432 0 ;
ROW ROW_1 asap7sc7p5t 0 147690 FS DO 893 BY 1 STEP 432 0 ;
COMPONENTS 2 ;
    - u_a INVx2_ASAP7_75t_L + PLACED ( 540 78840 ) N ;
    - u_b BUFx4_ASAP7_75t_L + PLACED ( 2540 78840 ) N ;
END COMPONENTS
END DESIGN
