VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 4 ;
    - u_stash fakeram7_128x64 + UNPLACED ;
    - first SDFHx1_ASAP7_75t_L + UNPLACED ;
    - u_sync.stage1 SDFHx1_ASAP7_75t_L + UNPLACED ;
    - out_buffer BUFx2_ASAP7_75t_L + UNPLACED ;
END COMPONENTS
END DESIGN
