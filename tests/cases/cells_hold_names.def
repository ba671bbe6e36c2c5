VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_unnamed_hold ;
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
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - edge_hold BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 1080 270 ) FS ;
    - delay_fix_1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 270 ) FS ;
    - rebuffer7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 270 ) FS ;
    - u_logic.combine_0 NAND2x1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_logic.combine_1 NAND2x1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u_logic.combine_2 NAND2x1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - u_logic.combine_3 NAND2x1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
END COMPONENTS
END DESIGN
