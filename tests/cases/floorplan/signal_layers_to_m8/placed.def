VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oqb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 66420 44280 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1210 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 540 43470 N DO 1210 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - bank_0 fakeram_256x64 + FIXED ( 8208 1080 ) FN + HALO 1080 540 1080 540 ;
    - bank_1 fakeram_256x64 + FIXED ( 41472 1080 ) N + HALO 1080 540 1080 540 ;
    - flop_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 648 540 ) N ;
    - flop_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 2268 540 ) N ;
    - flop_0_2 SDFHx1_ASAP7_75t_R + PLACED ( 3888 540 ) N ;
    - flop_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 5508 540 ) N ;
    - flop_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 648 1080 ) N ;
    - flop_1_2 SDFHx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - flop_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
    - flop_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 5508 1080 ) N ;
    - flop_2_2 SDFHx1_ASAP7_75t_R + PLACED ( 648 1620 ) N ;
    - flop_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 2268 1620 ) N ;
    - flop_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 3888 1620 ) N ;
    - flop_3_2 SDFHx1_ASAP7_75t_R + PLACED ( 5508 1620 ) N ;
    - flop_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 648 2160 ) N ;
    - flop_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - flop_4_2 SDFHx1_ASAP7_75t_R + PLACED ( 3888 2160 ) N ;
    - flop_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 5508 2160 ) N ;
    - flop_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 648 2700 ) N ;
    - flop_5_2 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2700 ) N ;
    - flop_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 3888 2700 ) N ;
    - flop_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 5508 2700 ) N ;
    - flop_6_2 SDFHx1_ASAP7_75t_R + PLACED ( 648 3240 ) N ;
    - flop_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 2268 3240 ) N ;
    - flop_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 3888 3240 ) N ;
    - flop_7_2 SDFHx1_ASAP7_75t_R + PLACED ( 5508 3240 ) N ;
END COMPONENTS
PINS 29 ;
    - row_req[0] + NET row_req[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 44280 ) S ;
    - row_gnt[0] + NET row_gnt[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 16000 44280 ) S ;
    - row_data[0] + NET row_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22000 44280 ) S ;
    - row_req[1] + NET row_req[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 28000 44280 ) S ;
    - row_gnt[1] + NET row_gnt[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34000 44280 ) S ;
    - row_data[64] + NET row_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 44280 ) S ;
    - eg_data[0] + NET eg_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32210 0 ) N ;
    - eg_valid + NET eg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33210 0 ) N ;
    - eg_ready + NET eg_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34210 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25210 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26210 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 27210 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 28210 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4540 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5540 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11020 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12020 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 17500 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 18500 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23980 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24980 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30460 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31460 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36940 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37940 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43420 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44420 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 49900 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50900 0 ) N ;
END PINS
NETS 35 ;
    - chain_0_0 ( PIN scan_in[0] ) ( flop_0_0 SI ) + USE SIGNAL ;
    - chain_0_1 ( flop_0_0 QN ) ( flop_0_1 SI ) + USE SIGNAL ;
    - chain_0_2 ( flop_0_1 QN ) ( flop_0_2 SI ) + USE SIGNAL ;
    - chain_0_out ( flop_0_2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - chain_1_0 ( PIN scan_in[1] ) ( flop_1_0 SI ) + USE SIGNAL ;
    - chain_1_1 ( flop_1_0 QN ) ( flop_1_1 SI ) + USE SIGNAL ;
    - chain_1_2 ( flop_1_1 QN ) ( flop_1_2 SI ) + USE SIGNAL ;
    - chain_1_out ( flop_1_2 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - chain_2_0 ( PIN scan_in[2] ) ( flop_2_0 SI ) + USE SIGNAL ;
    - chain_2_1 ( flop_2_0 QN ) ( flop_2_1 SI ) + USE SIGNAL ;
    - chain_2_2 ( flop_2_1 QN ) ( flop_2_2 SI ) + USE SIGNAL ;
    - chain_2_out ( flop_2_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - chain_3_0 ( PIN scan_in[3] ) ( flop_3_0 SI ) + USE SIGNAL ;
    - chain_3_1 ( flop_3_0 QN ) ( flop_3_1 SI ) + USE SIGNAL ;
    - chain_3_2 ( flop_3_1 QN ) ( flop_3_2 SI ) + USE SIGNAL ;
    - chain_3_out ( flop_3_2 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - chain_4_0 ( PIN scan_in[4] ) ( flop_4_0 SI ) + USE SIGNAL ;
    - chain_4_1 ( flop_4_0 QN ) ( flop_4_1 SI ) + USE SIGNAL ;
    - chain_4_2 ( flop_4_1 QN ) ( flop_4_2 SI ) + USE SIGNAL ;
    - chain_4_out ( flop_4_2 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - chain_5_0 ( PIN scan_in[5] ) ( flop_5_0 SI ) + USE SIGNAL ;
    - chain_5_1 ( flop_5_0 QN ) ( flop_5_1 SI ) + USE SIGNAL ;
    - chain_5_2 ( flop_5_1 QN ) ( flop_5_2 SI ) + USE SIGNAL ;
    - chain_5_out ( flop_5_2 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - chain_6_0 ( PIN scan_in[6] ) ( flop_6_0 SI ) + USE SIGNAL ;
    - chain_6_1 ( flop_6_0 QN ) ( flop_6_1 SI ) + USE SIGNAL ;
    - chain_6_2 ( flop_6_1 QN ) ( flop_6_2 SI ) + USE SIGNAL ;
    - chain_6_out ( flop_6_2 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - chain_7_0 ( PIN scan_in[7] ) ( flop_7_0 SI ) + USE SIGNAL ;
    - chain_7_1 ( flop_7_0 QN ) ( flop_7_1 SI ) + USE SIGNAL ;
    - chain_7_2 ( flop_7_1 QN ) ( flop_7_2 SI ) + USE SIGNAL ;
    - chain_7_out ( flop_7_2 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0_0 SE ) ( flop_0_1 SE ) ( flop_0_2 SE ) ( flop_1_0 SE ) ( flop_1_1 SE ) ( flop_1_2 SE ) ( flop_2_0 SE ) ( flop_2_1 SE ) ( flop_2_2 SE ) ( flop_3_0 SE ) ( flop_3_1 SE ) ( flop_3_2 SE ) ( flop_4_0 SE ) ( flop_4_1 SE ) ( flop_4_2 SE ) ( flop_5_0 SE ) ( flop_5_1 SE ) ( flop_5_2 SE ) ( flop_6_0 SE ) ( flop_6_1 SE ) ( flop_6_2 SE ) ( flop_7_0 SE ) ( flop_7_1 SE ) ( flop_7_2 SE ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( flop_0_1 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop_0_0 CLK ) ( flop_0_1 CLK ) ( flop_0_2 CLK ) ( flop_1_0 CLK ) ( flop_1_1 CLK ) ( flop_1_2 CLK ) ( flop_2_0 CLK ) ( flop_2_1 CLK ) ( flop_2_2 CLK ) ( flop_3_0 CLK ) ( flop_3_1 CLK ) ( flop_3_2 CLK ) ( flop_4_0 CLK ) ( flop_4_1 CLK ) ( flop_4_2 CLK ) ( flop_5_0 CLK ) ( flop_5_1 CLK ) ( flop_5_2 CLK ) ( flop_6_0 CLK ) ( flop_6_1 CLK ) ( flop_6_2 CLK ) ( flop_7_0 CLK ) ( flop_7_1 CLK ) ( flop_7_2 CLK ) ( bank_0 clk ) ( bank_1 clk ) + USE SIGNAL ;
END NETS
END DESIGN
