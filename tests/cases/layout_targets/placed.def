VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 4 ;
    - u_stash fakeram7_128x64 + FIXED ( 864 1104 ) N ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 18000 2160 ) N ;
    - u_sync.stage1 SDFHx1_ASAP7_75t_L + PLACED ( 20000 30240 ) N ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 20000 35640 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 39958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24000 39958 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - first_q ( first QN ) ( u_sync.stage1 SI ) + USE SIGNAL ;
    - sync_q ( u_sync.stage1 QN ) ( out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
