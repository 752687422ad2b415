VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - flop_0_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - flop_0_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - flop_0_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - flop_0_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5508 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - flop_1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - flop_1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1350 ) FS ;
    - flop_1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1350 ) FS ;
    - flop_1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1350 ) FS ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5508 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1620 ) N ;
    - flop_2_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
    - flop_2_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1620 ) N ;
    - flop_2_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1620 ) N ;
    - flop_2_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1620 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5508 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1890 ) FS ;
    - flop_3_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1890 ) FS ;
    - flop_3_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1890 ) FS ;
    - flop_3_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1890 ) FS ;
    - flop_3_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1890 ) FS ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5508 1890 ) FS ;
END COMPONENTS
END DESIGN
