VERSION 5.8 ;
MACRO small
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 2.988 0.084 3.012 ;
    END
  END clk
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 5.988 20 6.012 ;
    END
  END res_valid
END small
END LIBRARY
