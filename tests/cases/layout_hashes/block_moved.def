VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - buf_out BUFx2_ASAP7_75t_L + PLACED ( 5454 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2000 42 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4000 42 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8000 42 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( flop_a CLK ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( flop_a D ) + USE SIGNAL ;
    - q ( flop_a QN ) ( buf_out A ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( buf_out Y ) + USE SIGNAL ;
END NETS
END DESIGN
