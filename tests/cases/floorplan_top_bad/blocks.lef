VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO part_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.304 BY 10.8 ;
  PIN key
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.0 0.0 5.024 0.1 ;
    END
  END key
END part_block

MACRO sense_box
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 18.0 BY 14.0 ;
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 7.0 0.1 7.024 ;
    END
  END en
END sense_box

END LIBRARY
