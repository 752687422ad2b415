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
NETS 4 ;
    - data_in ( PIN data_in ) ( u_first A ) + USE SIGNAL
      + ROUTED M2 ( 0 2200 ) ( 2100 * )
      NEW M1 ( 2100 2200 ) VIA12 ;
    - first_out ( u_first Y ) ( u_second A ) + USE SIGNAL
      + ROUTED M2 ( 2300 2200 ) ( 8100 * ) ;
    - second_out ( u_second Y ) ( u_flop D ) + USE SIGNAL
      + ROUTED M2 ( 8300 2200 ) ( 12100 * ) ;
