# A slice laid out against its floorplan: a pin on the south edge on M4, a context SRAM turned
# R90, the descriptor SRAM with its pins toward the west edge, a cell inside an SRAM's halo,
# a supply pin on M5, one scan chain of two flops that ends on the wrong port, and three
# chains missing. scripts/check_floorplan.py must fail it on each of these.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122040 123120 ) ;
COMPONENTS 6 ;
    - u_ctx_tx.u_sram fakeram7_64x256 + FIRM ( 1080 1080 ) W ;
    - u_ctx_rx.u_sram fakeram7_64x256 + FIRM ( 87710 1080 ) N ;
    - u_desc.u_sram fakeram_256x128 + FIRM ( 2000 38000 ) N ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 60000 118000 ) N ;
    - last_flop SDFHx1_ASAP7_75t_L + PLACED ( 62000 118000 ) N ;
    - crowding_buffer BUFx2_ASAP7_75t_L + PLACED ( 88000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61020 123078 ) N ;
    - ev_data[0] + NET ev_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 30000 12 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 123078 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + PLACED ( 21000 123078 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22000 123078 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -59940 ) ( 60 59940 )
        + PLACED ( 5000 61560 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - chain_link ( first_flop QN ) ( last_flop SI ) + USE SIGNAL ;
    - chain_end ( last_flop QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first_flop SE ) ( last_flop SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( first_flop CLK ) ( last_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
