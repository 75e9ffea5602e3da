VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - clock_root BUFx24_ASAP7_75t_SL + PLACED ( 1000 270 ) N ;
    - u_gate ICGx4_ASAP7_75t_SL + PLACED ( 4000 2700 ) N ;
    - leaf_buf BUFx8_ASAP7_75t_SL + PLACED ( 6000 2700 ) N ;
    - u_enable TIEHIx1_ASAP7_75t_R + PLACED ( 3000 2700 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 8000 2700 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 12000 2700 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 12000 540 ) N ;
    - data_inv CKINVDCx20_ASAP7_75t_R + PLACED ( 10000 2700 ) N ;
    - data_buf BUFx16f_ASAP7_75t_SL + PLACED ( 14000 2700 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 16000 42 ) N ;
    - req_key[0] + NET req_key[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6000 ) N ;
END PINS
NETS 13 ;
    - core_clk ( PIN core_clk ) ( clock_root A ) + USE CLOCK ;
    - clock_trunk ( clock_root Y ) ( u_gate CLK ) + USE CLOCK ;
    - gated_clk ( u_gate GCLK ) ( leaf_buf A ) + USE CLOCK ;
    - leaf_clk ( leaf_buf Y ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( flop_c CLK ) + USE CLOCK ;
    - enable ( u_enable H ) ( u_gate ENA ) ;
    - scan_en ( PIN scan_en ) ( u_gate SE ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ( flop_b SI ) ( flop_c SI ) ;
    - req_key[0] ( PIN req_key[0] ) ( flop_a D ) ;
    - flop_a_qn ( flop_a QN ) ( data_inv A ) ;
    - key_bit ( data_inv Y ) ( flop_b D ) ( flop_c D ) ;
    - flop_b_qn ( flop_b QN ) ( data_buf A ) ;
    - res_valid ( data_buf Y ) ( PIN res_valid ) ;
END NETS
END DESIGN
