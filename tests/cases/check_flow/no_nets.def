VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN demo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_first BUFx2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_second BUFx2_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2200 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 6000 ) N ;
END PINS
END DESIGN
