VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 8 1 10 19 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0 0 20 20 ;
    LAYER TopMetal1 ;
      RECT 0 -0.63 20 20.63 ;
  END
END block

END LIBRARY
