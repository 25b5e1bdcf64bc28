VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ppr_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 122.5 BY 122.5 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.08 10.0 121.42 10.576 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.08 12.7 121.42 13.276 ;
    END
  END VSS
END ppr_tile

END LIBRARY
