VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 57510 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_part_0 part_block + FIXED ( 2160 2160 ) FS ;
    - u_part_1 part_block + FIXED ( 30240 2160 ) S ;
    - u_sensor sense_box + FIXED ( 19872 30240 ) N ;
    - buf_near BUFx2_ASAP7_75t_L + PLACED ( 16632 32400 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 40176 48600 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 42120 48600 ) N ;
    - flop_c SDFHx1_ASAP7_75t_L + PLACED ( 44064 48600 ) N ;
    - flop_d SDFHx1_ASAP7_75t_L + PLACED ( 46008 48600 ) N ;
    - buf_out BUFx2_ASAP7_75t_L + PLACED ( 48600 48600 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -1000 ) ( 800 1000 )
        + FIXED ( 50000 30000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 22000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 24000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 26000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 28000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 50000 2160 ) ( 50000 57780 ) ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ( flop_d CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) ( flop_d SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - n1 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - n2 ( flop_b QN ) ( flop_c SI ) + USE SIGNAL ;
    - n3 ( flop_c QN ) ( buf_out A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( buf_out Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_d SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_d QN ) + USE SIGNAL ;
END NETS
END DESIGN
