VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO aim
  FOREIGN aim 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 0 10.012 0.084 ;
    END
  END clk
  PIN cpl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.988 0.084 10.012 ;
    END
  END cpl_valid
  PIN fire_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  59.916 9.988 60 10.012 ;
    END
  END fire_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  35 0 36.6 50 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  40 0 41.6 50 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 60 20 ;
     RECT  0 20 30 50 ;
    LAYER M2 ;
     RECT  0 0 60 20 ;
     RECT  0 20 30 50 ;
    LAYER M3 ;
     RECT  0 0 60 20 ;
     RECT  0 20 30 50 ;
    LAYER M4 ;
     RECT  0 0 60 20 ;
     RECT  0 20 30 50 ;
    LAYER M5 ;
     RECT  0 0 60 20 ;
     RECT  0 20 30 50 ;
    LAYER M6 ;
     RECT  0 0 60 20 ;
     RECT  0 20 30 50 ;
    LAYER M7 ;
     RECT  0 0 60 20 ;
     RECT  0 20 30 50 ;
    LAYER M8 ;
     RECT  0 0 60 50 ;
    LAYER M9 ;
     RECT  0 0 60 50 ;
  END
END aim
END LIBRARY
