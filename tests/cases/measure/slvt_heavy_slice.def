VERSION 5.8 ;
DESIGN slvt_heavy_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
COMPONENTS 12 ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - slow_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - slow_1 INVx1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - fast_2 INVx1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - slow_2 INVx1_ASAP7_75t_R + PLACED ( 1512 1350 ) FS ;
    - fast_3 INVx1_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - slow_3 INVx1_ASAP7_75t_R + PLACED ( 1728 1350 ) FS ;
    - fast_4 INVx1_ASAP7_75t_SL + PLACED ( 1944 1080 ) N ;
    - slow_4 INVx1_ASAP7_75t_R + PLACED ( 1944 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 4320 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 4536 1080 ) N ;
END COMPONENTS
END DESIGN
