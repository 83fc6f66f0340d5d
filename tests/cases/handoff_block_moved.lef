VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO handoff_block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 9.916 5.012 10 ;
    END
  END clk
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  8 9.963 8.018 10 ;
    END
  END din[0]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  12.054 0 12.072 0.037 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  19.968 4.856 20 5.144 ;
        RECT  0 4.856 20 5.144 ;
    END
  END VDD
  OBS
    LAYER M3 ;
     RECT  0 0 20 10 ;
  END
END handoff_block
END LIBRARY
