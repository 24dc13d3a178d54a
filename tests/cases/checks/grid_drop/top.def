VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 3 ;
    - via6_7_stack + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 0 0 11  ;
    - via7_8_stack + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 0 11 11 4  + ROWCOL 21 1  ;
    - via8_9_strap + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 14  ;
END VIAS
COMPONENTS 1 ;
    - u_part part + FIXED ( 5000 5000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -8000 ) ( 800 8000 )
        + FIRM ( 15000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -8000 ) ( 800 8000 )
        + FIRM ( 17000 14000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 1000 10000 ) ( 19000 10000 )
      NEW M9 1600 + SHAPE STRIPE ( 15000 1000 ) ( 15000 19000 )
      NEW M8 0 + SHAPE STRIPE ( 15000 10000 ) via8_9_strap
      NEW M6 54 + SHAPE DRCFILL ( 8000 9973 ) ( 8000 10027 )
      NEW M7 0 + SHAPE STRIPE ( 8000 10000 ) via7_8_stack
      NEW M6 0 + SHAPE STRIPE ( 8000 10000 ) via6_7_stack
      NEW M5 0 + SHAPE STRIPE ( 8000 10000 ) VIA56 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 1000 14000 ) ( 19000 14000 )
      NEW M9 1600 + SHAPE STRIPE ( 17000 1000 ) ( 17000 19000 )
      NEW M8 0 + SHAPE STRIPE ( 17000 14000 ) via8_9_strap
      NEW M6 54 + SHAPE DRCFILL ( 12000 13973 ) ( 12000 14027 )
      NEW M7 0 + SHAPE STRIPE ( 12000 14000 ) via7_8_stack
      NEW M6 0 + SHAPE STRIPE ( 12000 14000 ) via6_7_stack
      NEW M5 0 + SHAPE STRIPE ( 12000 14000 ) VIA56 ;
END SPECIALNETS
END DESIGN
