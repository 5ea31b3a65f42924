VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO sector
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 400 BY 500 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 10 0 10.2 1 ;
    END
  END clk
END sector
END LIBRARY
