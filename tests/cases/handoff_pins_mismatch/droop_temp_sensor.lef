VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_temp_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN droop_temp_sensor 0 0 ;
  SIZE 18 BY 14 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 0.948 13.760 0.972 14.000 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.100 13.760 2.124 14.000 ;
    END
  END enable
  PIN ch_sel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.252 13.760 3.276 14.000 ;
    END
  END ch_sel[0]
  PIN ch_sel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.404 13.760 4.428 14.000 ;
    END
  END ch_sel[1]
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.556 13.760 5.580 14.000 ;
    END
  END valid
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.708 13.760 6.732 14.000 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.860 13.760 7.884 14.000 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.012 13.760 9.036 14.000 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.164 13.760 10.188 14.000 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.316 13.760 11.340 14.000 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.468 13.760 12.492 14.000 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.620 13.760 13.644 14.000 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.772 13.760 14.796 14.000 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.924 13.760 15.948 14.000 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.076 13.760 17.100 14.000 ;
    END
  END code[9]
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 3.828 0.480 4.236 13.040 ;
        RECT 13.764 0.480 14.172 13.040 ;
    END
  END VDD_SNS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 1.812 0.480 2.220 13.040 ;
        RECT 15.780 0.480 16.188 13.040 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 18 14 ;
    LAYER M2 ;
      RECT 0 0 18 14 ;
    LAYER M3 ;
      RECT 0 0 18 14 ;
    LAYER M4 ;
      RECT 0 0 18 14 ;
  END
END droop_temp_sensor

END LIBRARY
