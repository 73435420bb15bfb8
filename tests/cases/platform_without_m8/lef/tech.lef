VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
 DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
 WIDTH 0.032 ;
END M1

LAYER V1
  TYPE CUT ;
 WIDTH 0.032 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
 WIDTH 0.032 ;
END M2

LAYER V2
  TYPE CUT ;
 WIDTH 0.032 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
 WIDTH 0.032 ;
END M3

LAYER V3
  TYPE CUT ;
 WIDTH 0.032 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
 WIDTH 0.032 ;
END M4

LAYER V4
  TYPE CUT ;
 WIDTH 0.032 ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
 WIDTH 0.032 ;
END M5

LAYER V5
  TYPE CUT ;
 WIDTH 0.032 ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
 WIDTH 0.032 ;
END M6

LAYER V6
  TYPE CUT ;
 WIDTH 0.032 ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
 WIDTH 0.032 ;
END M7

END LIBRARY
