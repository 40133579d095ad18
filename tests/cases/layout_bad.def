VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN greenshank_pau ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 186030 241920 ) ;
COMPONENTS 5 ;
    - u_sensor thermal_sensor + FIXED ( 96636 69552 ) N ;
    - near_sensor INVx2_ASAP7_75t_SL + PLACED ( 93000 80000 ) N ;
    - fast_a INVx2_ASAP7_75t_SL + PLACED ( 10000 10000 ) N ;
    - fast_b INVx2_ASAP7_75t_SL + PLACED ( 12000 10000 ) N ;
    - plain BUFx2_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
END COMPONENTS
NETS 2 ;
    - over_sensor ( fast_a A ) ( fast_b Y )
      + ROUTED M3 ( 110016 60000 ) ( * 110000 )
      NEW M7 ( 336 10000 ) ( * 200000 ) ;
    - across_reserved ( plain A ) ( fast_a Y )
      + ROUTED M7 ( 80 20000 ) ( * 30000 )
      NEW M7 ( 80 30000 ) ( 400 * ) ;
END NETS
END DESIGN
