VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN part_a ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 32 STEP 54 270 ;
COMPONENTS 2 ;
    - block_0 DFFHQNx1_ASAP7_75t_L ;
    - block_1 INVx1_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
