VERSION 5.8 ;
DESIGN ram ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 3000 ) ;
COMPONENTS 1 ;
    - u_inv INVx1 + PLACED ( 1000 500 ) N ;
END COMPONENTS
END DESIGN
