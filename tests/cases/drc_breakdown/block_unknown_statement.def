VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 site 0 0 N DO 10 BY 1 STEP 54 0 ;
TRACKS X 9 DO 100 STEP 36 LAYER M2 ;
VIAS 1 ;
    - via2_3_90_90_2_2_36_36 + VIARULE M3_M2 + CUTSIZE 18 18  + LAYERS M2 V2 M3  + CUTSPACING 18 18  + ENCLOSURE 9 9 9 9  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 2 ;
    - u_inv INVx1 + PLACED ( 1000 1000 ) N ;
    - u_ram ram + FIXED ( 5000 5000 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M3 90 + SHAPE STRIPE ( 3000 0 ) ( 3000 10000 )
      NEW M2 90 + SHAPE STRIPE ( 0 2000 ) ( 10000 2000 )
      NEW M2 0 + SHAPE STRIPE ( 3000 2000 ) via2_3_90_90_2_2_36_36 ;
END SPECIALNETS
NETS 1 ;
    junk statement ;
    - n1 ( u_inv Y ) + USE SIGNAL
      + ROUTED M2 ( 1100 1100 ) ( 2000 * )
      NEW M1 ( 1100 1100 ) VIA12
      NEW M2 ( 2000 1100 ) RECT ( -9 -9 9 9 ) ;
END NETS
END DESIGN
