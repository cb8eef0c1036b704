VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO field_search
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 111.68 BY 99.36 ;
END field_search

MACRO xp_cache
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 105 BY 220.32 ;
END xp_cache

END LIBRARY
