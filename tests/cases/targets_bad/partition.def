VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN field_search ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 4860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 2430 2160 ) FS ;
    - buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 2700 2160 ) FS ;
    - buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 2160 2430 ) N ;
    - buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 2430 2430 ) N ;
END COMPONENTS
END DESIGN
