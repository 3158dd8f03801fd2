VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 1074 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 3780 N DO 1074 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 6480 N DO 1074 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 9180 N DO 1074 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 1080 11880 N DO 1074 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 1080 14580 N DO 1074 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 1080 17280 N DO 1074 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 1080 19980 N DO 1074 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 1080 22680 N DO 1074 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 1080 25380 N DO 1074 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 1080 28080 N DO 1074 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 1080 30780 N DO 1074 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 1080 33480 N DO 1074 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 1080 36180 N DO 1074 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 1080 38880 N DO 1074 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 1080 41580 N DO 1074 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 1080 44280 N DO 1074 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 1080 46980 N DO 1074 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 1080 49680 N DO 1074 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 1080 52380 N DO 1074 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 1080 55080 N DO 1074 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- near_buffer BUFx2_ASAP7_75t_L + PLACED ( 1080 30240 ) N ;
- capture_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 30240 ) N ;
- near_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 20250 ) N ;
- far_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 40014 20250 ) N ;
- out_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 57996 30240 ) N ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30024 60000 ) N ;
- near_in + NET near_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 30240 ) N ;
- far_in + NET far_in + DIRECTION INPUT + USE SIGNAL ;
- spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10260 ) N ;
- q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 30240 ) N ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ( capture_flop CLK ) ( near_flop CLK ) ( far_flop CLK ) ( out_flop CLK ) ;
- near_in ( PIN near_in ) ( near_buffer A ) ;
- near_in_buffered ( near_buffer Y ) ( capture_flop D ) ;
- far_in ( PIN far_in ) ( near_flop D ) ( far_flop D ) ;
- spare_in ( PIN spare_in ) ;
- far_q ( far_flop QN ) ( out_flop D ) ;
- near_q ( near_flop QN ) ;
- capture_q ( capture_flop QN ) ;
- q_out ( PIN q_out ) ( out_flop QN ) ;
END NETS
END DESIGN
