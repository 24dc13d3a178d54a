VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frozen_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
COMPONENTS 3 ;
    - driver INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - load NAND2x1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - spare_0_0 INVx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
END COMPONENTS
NETS 4 ;
    - kept ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 1125 1215 ) ( 3105 * )
      NEW M1 ( 1125 1215 ) VIA12
      NEW M1 ( 3105 1215 ) VIA12 ;
    - moved ( load Y ) ( driver A ) + USE SIGNAL
      + ROUTED M2 ( 1053 1323 ) ( 3177 * )
      NEW M1 ( 1053 1323 ) VIA12
      NEW M1 ( 3177 1323 ) VIA12 ;
    - spare_0_low ( spare_0_0 A ) + USE SIGNAL
      + ROUTED M2 ( 2061 2295 ) ( 2400 * )
      NEW M1 ( 2061 2295 ) VIA12 ;
    - spare_out ( spare_0_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
