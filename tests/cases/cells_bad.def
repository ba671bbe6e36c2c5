VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - hold3 BUFx4_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - hold4 BUFx4_ASAP7_75t_R + PLACED ( 4320 270 ) FS ;
    - u_logic.invert_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - u_logic.invert_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
    - u_logic.invert_2 INVx1_ASAP7_75t_SL + PLACED ( 3240 540 ) N ;
    - u_logic.invert_3 INVx1_ASAP7_75t_SL + PLACED ( 4320 540 ) N ;
    - u_logic.combine_0 NAND2x1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - u_logic.combine_1 NAND2x1_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
END COMPONENTS
END DESIGN
