VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN greenshank_pau ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
TRACKS X 16 DO 3125 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 3125 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - u_sensor thermal_sensor + FIXED ( 100000 100000 ) N ;
    - u_staging.g_macro\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 10000 150000 ) S ;
    - u_near_sensor DFFHQNx1_ASAP7_75t_L + PLACED ( 97000 98000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 4 ;
    - fab_req_data[0] + NET fab_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 190000 ) N ;
    - fab_req_data[1] + NET fab_req_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 189904 ) N ;
    - mem_rsp_data[0] + NET mem_rsp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 100000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 60000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M1 RECT ( 100000 100000 ) ( 130024 130240 ) ;
END BLOCKAGES
NETS 1 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) + USE SIGNAL ;
END NETS
END DESIGN
