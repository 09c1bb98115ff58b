VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jaleo_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 2142 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - bank0 fakeram_256x128 + FIXED ( 10000 10000 ) N ;
    - bank4 fakeram_256x128 + FIXED ( 28000 10000 ) N ;
    - near_bank BUFx2_ASAP7_75t_L + PLACED ( 26800 20000 ) N ;
    - flop SDFHx1_ASAP7_75t_L + PLACED ( 60000 2160 ) N ;
    - plain DFFHQNx1_ASAP7_75t_L + PLACED ( 70000 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 60000 ) N ;
    - src_valid + NET src_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 30000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -200 -50000 ) ( 200 50000 ) + FIXED ( 60000 60000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M5 400 + SHAPE STRIPE ( 60000 10000 ) ( 60000 110000 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( flop CLK ) ( plain CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop SI ) + USE SIGNAL ;
    - chain ( flop QN ) ( plain D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
