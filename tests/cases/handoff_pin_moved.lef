VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_pins
  FOREIGN handoff_pins 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 12 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 5.38 1 5.58 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  9.74 0 9.94 1 ;
    END
  END b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2 1 4.2 11 ;
        RECT  12 1 14.2 11 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 20 12 ;
    LAYER Metal2 ;
     RECT  0 0 20 12 ;
  END
END handoff_pins
END LIBRARY
