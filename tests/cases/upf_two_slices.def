VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 0 20000 N DO 100 BY 1 STEP 324 0 ;
ROW ROW_1 asap7sc7p5t 0 20270 FS DO 100 BY 1 STEP 324 0 ;
COMPONENTS 13 ;
    - u_slice0 rcm_slice + FIXED ( 0 0 ) N ;
    - u_slice1 rcm_slice + FIXED ( 20000 0 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 20000 ) N ;
    - u_clamp0/_0_ OR2x2_ASAP7_75t_R + PLACED ( 0 20000 ) N ;
    - u_clamp0/_1_ INVx1_ASAP7_75t_R + PLACED ( 324 20000 ) N ;
    - u_clamp0/_2_ INVx1_ASAP7_75t_R + PLACED ( 648 20000 ) N ;
    - u_clamp0/_3_ AND2x2_ASAP7_75t_R + PLACED ( 972 20000 ) N ;
    - u_clamp0/_4_ AND2x2_ASAP7_75t_R + PLACED ( 1296 20000 ) N ;
    - u_clamp0/_7_ AND2x2_ASAP7_75t_R + PLACED ( 1620 20000 ) N ;
    - _20_ XOR2x1_ASAP7_75t_R + PLACED ( 1944 20000 ) N ;
    - u_clamp1/_0_ OR2x2_ASAP7_75t_R + PLACED ( 20088 20270 ) FS ;
    - u_clamp1/_1_ AND2x2_ASAP7_75t_R + PLACED ( 20412 20270 ) FS ;
    - u_clamp1/_2_ AND2x2_ASAP7_75t_R + PLACED ( 20736 20270 ) FS ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -10000 ) ( 1000 10000 )
        + FIXED ( 35000 15000 ) N ;
    - VDD_RING + NET VDD_RING + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -10000 ) ( 1000 10000 )
        + FIXED ( 37000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -10000 ) ( 1000 10000 )
        + FIXED ( 39000 15000 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( load_slew1 VDD ) ( u_clamp0/_0_ VDD ) ( u_clamp0/_1_ VDD ) ( u_clamp0/_2_ VDD )
      ( u_clamp0/_3_ VDD ) ( u_clamp0/_4_ VDD ) ( u_clamp0/_7_ VDD ) ( _20_ VDD ) ( u_clamp1/_0_ VDD )
      ( u_clamp1/_1_ VDD ) ( u_clamp1/_2_ VDD ) + USE POWER ;
    - VDD_RING ( PIN VDD_RING ) ( u_slice0 VDD ) ( u_slice1 VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
