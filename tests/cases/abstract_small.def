VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1920 2000 ) ;
TRACKS X 16 DO 10 STEP 192 LAYER M7 ;
TRACKS X 80 DO 10 STEP 192 LAYER M7 ;
TRACKS Y 16 DO 31 STEP 64 LAYER M7 ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M7 WIDTH 32 SPACING 64
    ;
END NONDEFAULTRULES
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -980 -900 ) ( 980 900 )
        + FIXED ( 960 1000 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + FIXED ( 16 400 ) N ;
    - clock + NET clock + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 84 )
        + FIXED ( 1232 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 80 200 ) ( 80 1800 )
      NEW M7 0 + SHAPE STRIPE ( 80 500 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 80 500 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 80 1500 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 80 1500 ) VIA67 ;
END SPECIALNETS
NETS 2 ;
    - data ( PIN data ) + USE SIGNAL
      + ROUTED M6 ( 16 400 ) ( 464 * ) VIA67
      NEW M7 ( 464 400 ) ( * 1700 )
      NEW M7 ( 464 1700 ) RECT ( -16 -38 16 -11 ) ;
    - clock ( PIN clock ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M7 ( 1232 0 ) ( * 900 ) ;
END NETS
END DESIGN
