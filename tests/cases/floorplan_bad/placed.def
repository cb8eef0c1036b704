VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 57510 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_ram fakeram7_128x64 + PLACED ( 2200 2160 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 30024 30240 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 31536 30240 ) N ;
    - flop_c DFFHQNx1_ASAP7_75t_L + PLACED ( 33048 30240 ) N ;
    - buf_out BUFx2_ASAP7_75t_L + PLACED ( 19008 5130 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -1000 ) ( 60 1000 )
        + FIXED ( 50000 59000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -40 ) ( 40 40 )
        + FIXED ( 20000 40 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 50000 2160 ) ( 50000 57780 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( u_ram clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - n1 ( flop_a QN ) ( flop_b D ) + USE SIGNAL ;
    - n2 ( flop_b QN ) ( flop_c D ) ( buf_out A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( buf_out Y ) + USE SIGNAL ;
END NETS
END DESIGN
