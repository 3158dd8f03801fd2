VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 2700 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 12150 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 14310 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 24300 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - a_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
    - b_buffer BUFx2_ASAP7_75t_L + PLACED ( 15120 12150 ) FS ;
    - z_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 31320 24300 ) N ;
    - tie_cell TIELOx1_ASAP7_75t_L + PLACED ( 28620 14310 ) FS ;
    - spare_0_nand_0 NAND2xp33_ASAP7_75t_L + FIXED ( 29808 14310 ) FS ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + FIXED ( 29160 14310 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20052 ) N ;
END PINS
NETS 4 ;
    - a_q ( a_flop QN ) ( b_buffer A ) + USE SIGNAL
      + ROUTED M2 ( 3132 2835 ) ( 3204 * )
      NEW M3 ( 3204 2835 ) ( * 12285 )
      NEW M2 ( 3204 12285 ) ( 15228 * )
      NEW M1 ( 3132 2835 ) VIA12
      NEW M2 ( 3204 2835 ) VIA23
      NEW M2 ( 3204 12285 ) VIA23
      NEW M1 ( 15228 12285 ) VIA12
      NEW M2 ( 15228 12285 ) RECT ( -23 -9 0 9 )  ;
    - b_out ( b_buffer Y ) ( z_flop D ) + USE SIGNAL
      + ROUTED M2 ( 15444 12285 ) ( 16020 * )
      NEW M3 ( 16020 12285 ) ( * 24435 )
      NEW M4 ( 16020 24435 ) ( 31644 * )
      NEW M1 ( 15444 12285 ) VIA12
      NEW M2 ( 16020 12285 ) VIA23
      NEW M3 ( 16020 24435 ) VIA34
      NEW M3 ( 31644 24435 ) VIA34
      NEW M2 ( 31644 24435 ) VIA23
      NEW M1 ( 31644 24435 ) VIA12 ;
    - clk ( PIN clk ) ( a_flop CLK ) ( z_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 0 20052 ) ( 2268 * )
      NEW M3 ( 2268 2781 ) ( * 20052 )
      NEW M4 ( 2268 20052 ) ( 31428 * )
      NEW M3 ( 31428 20052 ) ( * 24381 )
      NEW M3 ( 2268 20052 ) VIA34
      NEW M2 ( 2268 2781 ) VIA23
      NEW M1 ( 2268 2781 ) VIA12
      NEW M3 ( 31428 20052 ) VIA34
      NEW M2 ( 31428 24381 ) VIA23
      NEW M1 ( 31428 24381 ) VIA12 ;
    - tie_low ( tie_cell L ) ( spare_0_inv_0 A ) ( spare_0_nand_0 A ) ( spare_0_nand_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
