VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO griffon_bre
  FOREIGN griffon_bre 0 0 ;
  CLASS BLOCK ;
  SIZE 3764.16 BY 960.12 ;
  PIN acq_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1867.58 0 1867.78 0.72 ;
    END
  END acq_req
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  373.12 11.12 375.32 949 ;
    END
  END VDD
END griffon_bre
END LIBRARY
