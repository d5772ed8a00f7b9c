VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.376 0 5.4 0.3 ;
    END
  END clk
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.2 0 1.224 0.3 ;
    END
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.296 0 1.32 0.3 ;
    END
  END a[1]
  PIN y[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.5 4.8 10.8 4.824 ;
    END
  END y[0]
  PIN y[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.5 4.896 10.8 4.92 ;
    END
  END y[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 1 3.9 4 ;
    END
    PORT
      LAYER M9 ;
        RECT  6 1 7.9 4 ;
    END
  END VDD
  OBS
    LAYER RVTN ;
     RECT  0 0 10.8 5.4 ;
    LAYER M1 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M2 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M9 ;
     RECT  0 0 10.8 5.4 ;
  END
END blk
END LIBRARY
