# Abstract of the thermal sensor macro, from its data sheet figures
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  # 30 um rounded up to 556 sites by 112 rows
  SIZE 30.024 BY 30.240 ;
  SYMMETRY X Y ;

  # Signal pins are on M5, which runs north-south, so the router reaches them straight up from below the south edge.
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 7.764 0.000 7.788 0.192 ;
    END
  END clk
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.724 0.000 8.748 0.192 ;
    END
  END start
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.684 0.000 9.708 0.192 ;
    END
  END done
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.644 0.000 10.668 0.192 ;
    END
  END alarm
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.604 0.000 11.628 0.192 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.564 0.000 12.588 0.192 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.524 0.000 13.548 0.192 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.484 0.000 14.508 0.192 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.444 0.000 15.468 0.192 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.404 0.000 16.428 0.192 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.364 0.000 17.388 0.192 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.324 0.000 18.348 0.192 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.284 0.000 19.308 0.192 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.244 0.000 20.268 0.192 ;
    END
  END code[9]
  PIN code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.204 0.000 21.228 0.192 ;
    END
  END code[10]
  PIN code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.164 0.000 22.188 0.192 ;
    END
  END code[11]

  # Supply stripes for a strap stack from above
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 4.308 1.200 5.292 29.040 ;
        RECT 18.708 1.200 19.692 29.040 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 10.308 1.200 11.292 29.040 ;
        RECT 24.708 1.200 25.692 29.040 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.024 30.240 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.024 30.240 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.024 30.240 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.024 30.240 ;
    # M5 stays 72 nm clear of each signal pin, the spacing that wide M5 needs
    LAYER M5 ;
      RECT 0.000 0.000 7.692 0.264 ;
      RECT 7.860 0.000 8.652 0.264 ;
      RECT 8.820 0.000 9.612 0.264 ;
      RECT 9.780 0.000 10.572 0.264 ;
      RECT 10.740 0.000 11.532 0.264 ;
      RECT 11.700 0.000 12.492 0.264 ;
      RECT 12.660 0.000 13.452 0.264 ;
      RECT 13.620 0.000 14.412 0.264 ;
      RECT 14.580 0.000 15.372 0.264 ;
      RECT 15.540 0.000 16.332 0.264 ;
      RECT 16.500 0.000 17.292 0.264 ;
      RECT 17.460 0.000 18.252 0.264 ;
      RECT 18.420 0.000 19.212 0.264 ;
      RECT 19.380 0.000 20.172 0.264 ;
      RECT 20.340 0.000 21.132 0.264 ;
      RECT 21.300 0.000 22.092 0.264 ;
      RECT 22.260 0.000 30.024 0.264 ;
      RECT 0.000 0.264 30.024 1.176 ;
      RECT 0.000 1.176 4.284 29.064 ;
      RECT 5.316 1.176 10.284 29.064 ;
      RECT 11.316 1.176 18.684 29.064 ;
      RECT 19.716 1.176 24.684 29.064 ;
      RECT 25.716 1.176 30.024 29.064 ;
      RECT 0.000 29.064 30.024 30.240 ;
  END
END thermal_sensor

END LIBRARY
