VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO xbar_slice
  FOREIGN xbar_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 484.785 BY 266.76 ;
  PIN in0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  400.0 200.0 400.2 200.024 ;
    END
  END in0_data[0]
  OBS
    LAYER M1 ;
     RECT  0 0 484.785 266.76 ;
  END
END xbar_slice

END LIBRARY
