VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Via1
  TYPE CUT ;
  RESISTANCE 20 ;
END Via1

LAYER Via2
  TYPE CUT ;
  RESISTANCE 20 ;
END Via2

# Via3 has lost its resistance
LAYER Via3
  TYPE CUT ;
  #RESISTANCE 20 ;
END Via3

LAYER Via4
  TYPE CUT ;
  RESISTANCE 20 ;
END Via4

LAYER TopVia1
  TYPE CUT ;
  RESISTANCE 4.0 ;
END TopVia1

LAYER TopVia2
  TYPE CUT ;
  RESISTANCE 2.2 ;
END TopVia2

END LIBRARY
