# Abstract of the small layout with the reserved M7 tracks open, but an M7 obstruction that ends at 1 um
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_small
  FOREIGN abstract_small 0 0 ;
  CLASS BLOCK ;
  SIZE 1.92 BY 2 ;
  PIN clock
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  1.216 0 1.248 0.084 ;
    END
  END clock
  OBS
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
     RECT  0 -0.017 0.096 1 ;
     RECT  0.192 -0.017 0.288 1 ;
     RECT  0.384 -0.017 0.48 1 ;
     RECT  0.576 -0.017 0.672 1 ;
     RECT  0.768 -0.017 0.864 1 ;
     RECT  0.96 -0.017 1.056 1 ;
     RECT  1.152 -0.017 1.248 1 ;
     RECT  1.344 -0.017 1.44 1 ;
     RECT  1.536 -0.017 1.632 1 ;
     RECT  1.728 -0.017 1.824 1 ;
  END
END abstract_small
END LIBRARY
