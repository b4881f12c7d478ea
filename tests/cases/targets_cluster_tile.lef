# Small tile abstract for the cluster targets
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO npu_tile
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.988 0 20.012 0.084 ;
    END
  END clk
  PIN link_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.988 0 17.012 0.084 ;
    END
  END link_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 10 40 10.5 ;
    END
  END VDD
END npu_tile

END LIBRARY
