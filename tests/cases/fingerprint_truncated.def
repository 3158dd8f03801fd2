VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_sum ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
TRACKS X 12 DO 59 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 75 STEP 36 LAYER M2 ;
COMPONENTS 2 ;
    - sum_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - a_buffer BUFx2_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1350 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 1080 2700 ) N ;
END PINS
NETS 2 ;
    - a ( PIN a ) ( a_buffer A ) + USE SIGNAL
      + ROUTED M2 ( 0 1350 ) ( 1134 * ) ;
    - clk ( PIN clk ) ( sum_reg CLK ) + USE CLOCK
