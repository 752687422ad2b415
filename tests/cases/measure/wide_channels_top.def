VERSION 5.8 ;
DESIGN rcm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 244000 270000 ) ;
COMPONENTS 12 ;
    - u_slice0 rcm_slice + FIXED ( 14000 10000 ) N ;
    - u_slice1 rcm_slice + FIXED ( 14000 160000 ) FS ;
    - u_slice2 rcm_slice + FIXED ( 134000 10000 ) N ;
    - u_slice3 rcm_slice + FIXED ( 134000 160000 ) FS ;
    - spine_0 BUFx2_ASAP7_75t_SL + PLACED ( 20000 130000 ) N ;
    - spine_1 BUFx2_ASAP7_75t_SL + PLACED ( 20270 130000 ) N ;
    - spine_2 BUFx2_ASAP7_75t_R + PLACED ( 20540 130000 ) N ;
    - spine_3 BUFx2_ASAP7_75t_R + PLACED ( 20810 130000 ) N ;
    - spine_4 BUFx2_ASAP7_75t_R + PLACED ( 21080 130000 ) N ;
    - spine_5 BUFx2_ASAP7_75t_R + PLACED ( 21350 130000 ) N ;
    - spine_6 BUFx2_ASAP7_75t_R + PLACED ( 21620 130000 ) N ;
    - spine_7 BUFx2_ASAP7_75t_R + PLACED ( 21890 130000 ) N ;
END COMPONENTS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( spine_0 VDD ) ( spine_1 VDD ) ( spine_2 VDD ) ( spine_3 VDD ) ( spine_4 VDD ) ( spine_5 VDD ) ( spine_6 VDD ) ( spine_7 VDD ) + USE POWER ;
    - VDD_RING ( PIN VDD_RING ) ( u_slice0 VDD ) ( u_slice1 VDD ) ( u_slice2 VDD ) ( u_slice3 VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( spine_0 VSS ) ( spine_1 VSS ) ( spine_2 VSS ) ( spine_3 VSS ) ( spine_4 VSS ) ( spine_5 VSS ) ( spine_6 VSS ) ( spine_7 VSS )
      ( u_slice0 VSS ) ( u_slice1 VSS ) ( u_slice2 VSS ) ( u_slice3 VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
