# Abstract of the block as written with every occupied layer blocked, trimmed to its outline and M7 obstruction
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO greenshank_pau
  FOREIGN greenshank_pau 0 0 ;
  CLASS BLOCK ;
  SIZE 212.976 BY 276.75 ;
  OBS
    LAYER M7 ;
     RECT  0 -0.017 212.976 276.767 ;
  END
END greenshank_pau
END LIBRARY
