# two thirds super-low threshold, a hold buffer of half the cell area and rows nearly full:
# the cell report must fail on each of these
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3132 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 18 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 18 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - hold1 BUFx12f_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_count_inverter INVx3_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - u_status_gate NAND2x2_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
END COMPONENTS
END DESIGN
