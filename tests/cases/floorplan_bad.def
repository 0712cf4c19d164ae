VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lander_pucch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 50760 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 48330 FS DO 1110 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_symbol_buffer.u_bank_a_0 fakeram_256x64 + FIXED ( 10000 2160 ) E ;
    - u_lane.u_state_0 fakeram7_64x28 + FIXED ( 40000 20000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 9000 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - re_tlast + NET re_tlast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 64278 15000 ) N ;
    - rpt_tready + NET rpt_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -40 -40 ) ( 40 40 )
        + PLACED ( 64278 10000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
END PINS
NETS 3 ;
    - re_tlast ( PIN re_tlast ) ( flop_0 D ) + USE SIGNAL ;
    - rpt_tready ( PIN rpt_tready ) ( flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
