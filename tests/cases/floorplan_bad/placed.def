VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250560 158490 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4560 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_filter0.macro fakeram_256x128 + FIRM ( 2160 72090 ) FN ;
    - u_filter1.macro fakeram_256x128 + FIRM ( 33912 72090 ) N ;
    - u_fence0.macro fakeram_256x128 + FIRM ( 50652 72090 ) FN ;
    - u_fence1.macro fakeram_256x128 + FIRM ( 79380 72090 ) N ;
    - u_ikey0.macro fakeram_256x128 + FIRM ( 99144 72090 ) FN ;
    - u_ikey1.macro fakeram_256x128 + FIRM ( 130896 72090 ) N ;
    - u_ikey3.macro fakeram_256x128 + FIRM ( 147636 72090 ) FN ;
    - u_ikey2.macro fakeram_256x128 + FIRM ( 179388 72090 ) N ;
    - u_iptr0.macro fakeram7_256x32 + FIRM ( 107460 29970 ) FN ;
    - u_iptr1.macro fakeram7_256x32 + FIRM ( 130896 29970 ) FN ;
    - u_iptr2.macro fakeram7_256x32 + FIRM ( 155952 29970 ) FN ;
    - u_iptr3.macro fakeram7_256x32 + FIRM ( 179388 29970 ) N ;
    - u_result.tag_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 20034 10260 ) N ;
    - u_cdc.u_sync_to_core.meta_reg SDFHx1_ASAP7_75t_R + PLACED ( 24030 10260 ) N ;
    - u_filter0_keepout BUFx2_ASAP7_75t_R + PLACED ( 18900 72090 ) N ;
    - u_ring.toggle_reg SDFHx1_ASAP7_75t_R + PLACED ( 40014 2430 ) N ;
    - u_runs.count_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 60048 2430 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 30000 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 10000 0 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 40000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 250560 40000 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 250560 60000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 50000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 60000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 0 ) ( 12 48 )
        + PLACED ( 70000 0 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( u_result.tag_q_reg CLK ) ( u_cdc.u_sync_to_core.meta_reg CLK ) ( u_runs.count_reg CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_ring.toggle_reg CLK ) + USE SIGNAL ;
    - toggle ( u_ring.toggle_reg QN ) ( u_cdc.u_sync_to_core.meta_reg D ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_ring.toggle_reg SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_result.tag_q_reg SE ) ( u_cdc.u_sync_to_core.meta_reg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_result.tag_q_reg SI ) + USE SIGNAL ;
    - tag_q ( u_result.tag_q_reg QN ) ( u_cdc.u_sync_to_core.meta_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_cdc.u_sync_to_core.meta_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
