VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_temp_sensor
  CLASS BLOCK ;
  FOREIGN droop_temp_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 18 BY 14 ;
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.0 0.2 ;
    END
  END en
END droop_temp_sensor

END LIBRARY
