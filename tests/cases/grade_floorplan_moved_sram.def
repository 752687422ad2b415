# The SRAMs of a 1.4 GHz slice, with the descriptor SRAM 5 um north of its place in the 1.2 GHz
# grade's slice. scripts/check_grade_floorplan.py must fail it on that SRAM alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 133380 133380 ) ;
COMPONENTS 3 ;
    - u_ctx_rx.u_sram fakeram7_64x256 + FIXED ( 99050 1104 ) N ;
    - u_ctx_tx.u_sram fakeram7_64x256 + FIXED ( 1080 1104 ) FN ;
    - u_desc.u_sram fakeram_256x128 + FIXED ( 58330 39800 ) FN ;
END COMPONENTS
END DESIGN
