VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_slew_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
- capture_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 10260 ) N ;
- launch_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 9990 ) N ;
- capture_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 10260 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10000 ) N ;
- d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5000 ) N ;
- q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 10000 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( launch_flop CLK ) ( capture_buffer A ) ;
- capture_clock ( capture_buffer Y ) ( capture_flop CLK ) ;
- d_in ( PIN d_in ) ( launch_flop D ) ;
- launch_q ( launch_flop QN ) ( capture_flop D ) ;
- q_out ( PIN q_out ) ( capture_flop QN ) ;
END NETS
END DESIGN
