VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - spare_0_0 INVx1_ASAP7_75t_L + PLACED ( 2216 1080 ) N ;
    - spare_0_1 INVx1_ASAP7_75t_L + PLACED ( 2432 1080 ) N ;
    - spare_0_2 NAND2x1_ASAP7_75t_L + PLACED ( 2648 1080 ) N ;
    - spare_0_3 NOR2x1_ASAP7_75t_L + PLACED ( 3080 1080 ) N ;
    - spare_0_4 XOR2x1_ASAP7_75t_L + PLACED ( 3512 1080 ) N ;
    - spare_0_5 AOI21x1_ASAP7_75t_L + PLACED ( 4200 1080 ) N ;
    - spare_0_6 AO22x1_ASAP7_75t_L + PLACED ( 4700 1080 ) N ;
    - spare_0_7 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1350 ) FS ;
    - spare_1_tie TIELOx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - spare_1_0 INVx1_ASAP7_75t_L + PLACED ( 10216 1080 ) N ;
    - spare_1_1 NAND2x1_ASAP7_75t_L + PLACED ( 10432 1080 ) N ;
    - spare_1_2 NOR2x1_ASAP7_75t_L + PLACED ( 10864 1080 ) N ;
    - spare_1_3 AOI21x1_ASAP7_75t_L + PLACED ( 11296 1080 ) N ;
    - spare_1_4 AO22x1_ASAP7_75t_L + PLACED ( 11800 1080 ) N ;
    - spare_1_5 AO22x1_ASAP7_75t_L + PLACED ( 12400 1080 ) N ;
    - spare_1_6 SDFHx1_ASAP7_75t_L + PLACED ( 10000 1350 ) FS ;
    - icg_0 ICGx1_ASAP7_75t_L + PLACED ( 8000 1350 ) FS ;
    - flop_near DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 1350 ) FS ;
    - flop_far DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( spare_0_7 CLK ) ( icg_0 CLK ) ( flop_near CLK ) ( flop_far CLK ) + USE SIGNAL ;
    - gated ( icg_0 GCLK ) ( spare_1_6 CLK ) + USE SIGNAL ;
    - enable ( PIN enable ) ( icg_0 ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_0_7 SE ) ( spare_1_6 SE ) ( icg_0 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( spare_0_7 SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( spare_0_7 QN ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_0 A ) ( spare_0_1 A ) ( spare_0_7 D ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_0 A ) ( spare_1_6 D ) ( spare_1_6 SI ) + USE SIGNAL ;
    - flop_near_d ( flop_near QN ) ( flop_near D ) + USE SIGNAL ;
    - flop_far_d ( flop_far QN ) ( flop_far D ) + USE SIGNAL ;
END NETS
END DESIGN
