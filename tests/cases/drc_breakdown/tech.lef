VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M2

LAYER V2
  TYPE CUT ;
  WIDTH 0.018 ;
END V2

LAYER M3
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M3

VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA12

VIARULE M3_M2 GENERATE
  LAYER M2 ;
    ENCLOSURE 0 0 ;
  LAYER M3 ;
    ENCLOSURE 0 0 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
    SPACING 0.036 BY 0.036 ;
END M3_M2

MACRO INVx1
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1

MACRO ram
  CLASS BLOCK ;
  SIZE 4.0 BY 3.0 ;
END ram
