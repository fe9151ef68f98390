VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pba_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 154224 217080 ) ;
ROW row3 asap7sc7p5t 864 162540 N DO 2824 BY 1 STEP 54 0 ;
ROW row2 asap7sc7p5t 864 108540 N DO 2824 BY 1 STEP 54 0 ;
ROW row1 asap7sc7p5t 864 54540 N DO 2824 BY 1 STEP 54 0 ;
ROW row0 asap7sc7p5t 864 540 N DO 2824 BY 1 STEP 54 0 ;
TRACKS X 116 DO 1927 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 2712 STEP 80 LAYER Pad ;
TRACKS X 116 DO 1927 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 2712 STEP 80 LAYER M9 ;
TRACKS X 116 DO 1927 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 2712 STEP 80 LAYER M8 ;
TRACKS X 16 DO 2410 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 3392 STEP 64 LAYER M7 ;
TRACKS X 60 DO 3212 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 3392 STEP 64 LAYER M6 ;
TRACKS X 12 DO 3213 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 4523 STEP 48 LAYER M5 ;
TRACKS X 45 DO 4283 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 4523 STEP 48 LAYER M4 ;
TRACKS X 9 DO 4284 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 6030 STEP 36 LAYER M3 ;
TRACKS X 9 DO 4284 STEP 36 LAYER M2 ;
TRACKS X 9 DO 4284 STEP 36 LAYER M2 ;
TRACKS X 9 DO 4284 STEP 36 LAYER M2 ;
TRACKS X 9 DO 4284 STEP 36 LAYER M2 ;
TRACKS X 9 DO 4284 STEP 36 LAYER M2 ;
TRACKS X 9 DO 4284 STEP 36 LAYER M2 ;
TRACKS X 9 DO 4284 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 804 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 804 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 804 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 804 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 804 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 804 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 803 STEP 270 LAYER M2 ;
TRACKS X 9 DO 4284 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 6030 STEP 36 LAYER M1 ;
COMPONENTS 9 ;
    - u_accumulator_merge.u_accumulator_a.u_macro fakeram_256x64 + FIXED ( 136640 66528 ) N ;
    - u_accumulator_merge.u_accumulator_b.u_macro fakeram_256x64 + FIXED ( 136640 108528 ) N ;
    - u_bias_projector.g_bias\[0\].u_bias.u_macro fakeram_256x64 + FIXED ( 69248 43104 ) FN ;
    - u_bias_projector.g_bias\[1\].u_bias.u_macro fakeram_256x64 + FIXED ( 69248 131904 ) FN ;
    - u_bias_projector.u_weight.u_macro fakeram7_64x256 + FIXED ( 52718 85104 ) FN ;
    - u_dot_engine.g_kv\[0\].u_kv.u_macro fakeram_256x64 + FIXED ( 864 174528 ) FN ;
    - u_dot_engine.g_kv\[1\].u_kv.u_macro fakeram_256x64 + FIXED ( 864 132528 ) FN ;
    - u_dot_engine.g_kv\[2\].u_kv.u_macro fakeram_256x64 + FIXED ( 17584 42576 ) N ;
    - u_dot_engine.g_kv\[3\].u_kv.u_macro fakeram_256x64 + FIXED ( 864 576 ) FN ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 131388 ) N ;
    - out_bus_last + NET out_bus_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 154182 155484 ) N ;
    - out_bus_valid + NET out_bus_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 154182 154812 ) N ;
    - pair_lane_valid + NET pair_lane_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 104316 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 97308 ) N ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77340 217038 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + FIXED ( 0 100000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -32 -32 ) ( 32 32 )
        + FIXED ( 60000 217080 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M5 120 + SHAPE STRIPE ( 77340 0 ) ( 77340 217080 ) + USE POWER ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( u_dot_engine.g_kv\[3\].u_kv.u_macro clk ) ( u_dot_engine.g_kv\[2\].u_kv.u_macro clk ) ( u_dot_engine.g_kv\[1\].u_kv.u_macro clk ) ( u_dot_engine.g_kv\[0\].u_kv.u_macro clk ) ( u_bias_projector.u_weight.u_macro clk ) ( u_bias_projector.g_bias\[1\].u_bias.u_macro clk )
      ( u_bias_projector.g_bias\[0\].u_bias.u_macro clk ) ( u_accumulator_merge.u_accumulator_b.u_macro clk ) ( u_accumulator_merge.u_accumulator_a.u_macro clk ) + USE SIGNAL ;
    - out_bus_last ( PIN out_bus_last ) + USE SIGNAL ;
    - out_bus_valid ( PIN out_bus_valid ) + USE SIGNAL ;
    - pair_lane_valid ( PIN pair_lane_valid ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - scan_enable ( PIN scan_enable ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
