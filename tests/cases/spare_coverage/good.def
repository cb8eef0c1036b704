VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 810 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1890 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 2160 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
    - u_core.state_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - u_core._101_ NAND2x1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - u_core.ready_q SDFHx1_ASAP7_75t_R + PLACED ( 13500 810 ) FS ;
    - spare_01_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 16200 810 ) FS ;
    - spare_00_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - u_core.count_q\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - spare_01_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 17280 1080 ) N ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 17820 1080 ) N ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
    - spare_00_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - u_core._102_ NAND2x1_ASAP7_75t_R + PLACED ( 14040 1350 ) FS ;
    - spare_01_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 16740 1350 ) FS ;
    - spare_01_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 17280 1350 ) FS ;
    - spare_00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - u_core.hold_l DHLx1_ASAP7_75t_R + PLACED ( 8100 1620 ) N ;
    - spare_01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 15660 1620 ) N ;
    - spare_01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 18360 1620 ) N ;
    - u_core.gate ICGx1_ASAP7_75t_R + PLACED ( 9720 1890 ) FS ;
    - u_core.state_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 19980 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - TAP_7 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1350 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_core.state_q\[0\] CLK ) ( u_core.ready_q CLK ) ( u_core.count_q\[1\] CLK )
      ( u_core.hold_l CLK ) ( u_core.gate CLK ) ( u_core.state_q\[1\] CLK ) + USE CLOCK ;
    - spare_00_high ( spare_00_tie_high H ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tie_low L ) ( spare_00_flop_0 CLK ) ( spare_00_flop_0 D ) ( spare_00_flop_0 SE )
      ( spare_00_flop_0 SI ) ( spare_00_nor2_0 A ) ( spare_00_nor2_0 B ) ( spare_00_inv_0 A ) + USE SIGNAL ;
    - spare_01_high ( spare_01_tie_high H ) ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tie_low L ) ( spare_01_flop_0 CLK ) ( spare_01_flop_0 D ) ( spare_01_flop_0 SE )
      ( spare_01_flop_0 SI ) ( spare_01_aoi21_0 A1 ) ( spare_01_aoi21_0 A2 ) ( spare_01_aoi21_0 B )
      ( spare_01_inv_0 A ) + USE SIGNAL ;
    - u_core.ready_n ( u_core.ready_q QN ) ( spare_01_inv_1 A ) + USE SIGNAL ;
    - eco_ready ( spare_01_inv_1 Y ) ( u_core._102_ B ) + USE SIGNAL ;
END NETS
END DESIGN
