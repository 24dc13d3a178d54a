VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - spare_0_0 INVx1_ASAP7_75t_L + PLACED ( 2216 1080 ) N ;
    - spare_0_1 INVx1_ASAP7_75t_L + PLACED ( 2432 1080 ) N ;
    - spare_0_2 INVx1_ASAP7_75t_L + PLACED ( 2648 1080 ) N ;
    - spare_0_3 INVx1_ASAP7_75t_L + PLACED ( 2864 1080 ) N ;
    - spare_0_4 NAND2x1_ASAP7_75t_L + PLACED ( 3080 1080 ) N ;
    - spare_0_5 NAND2x1_ASAP7_75t_L + PLACED ( 3512 1080 ) N ;
    - spare_0_6 NOR2x1_ASAP7_75t_L + PLACED ( 3944 1080 ) N ;
    - spare_0_7 NOR2x1_ASAP7_75t_L + PLACED ( 4376 1080 ) N ;
    - spare_0_8 XOR2x1_ASAP7_75t_L + PLACED ( 4808 1080 ) N ;
    - spare_0_9 XOR2x1_ASAP7_75t_L + PLACED ( 5888 1080 ) N ;
    - spare_0_10 AOI21x1_ASAP7_75t_L + PLACED ( 6968 1080 ) N ;
    - spare_0_11 AOI21x1_ASAP7_75t_L + PLACED ( 7508 1080 ) N ;
    - spare_0_12 AO22x1_ASAP7_75t_L + PLACED ( 8048 1080 ) N ;
    - spare_0_13 AO22x1_ASAP7_75t_L + PLACED ( 8750 1080 ) N ;
    - spare_0_14 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1350 ) FS ;
    - u_arbiter.request NAND2x1_ASAP7_75t_L + PLACED ( 12000 1080 ) N ;
    - u_arbiter.credit_q DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 1350 ) FS ;
    - u_arbiter.grant_q DFFHQNx1_ASAP7_75t_L + PLACED ( 16000 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
    - ready + NET ready + DIRECTION INPUT + USE SIGNAL ;
    - grant + NET grant + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( spare_0_14 CLK ) ( u_arbiter.credit_q CLK ) ( u_arbiter.grant_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_0_14 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( spare_0_14 SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( spare_0_14 QN ) ( u_arbiter.grant_q D ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_1 A ) ( spare_0_2 A ) ( spare_0_3 A )
      ( spare_0_4 A ) ( spare_0_4 B ) ( spare_0_5 A ) ( spare_0_5 B ) ( spare_0_6 A ) ( spare_0_6 B )
      ( spare_0_7 A ) ( spare_0_7 B ) ( spare_0_8 A ) ( spare_0_8 B ) ( spare_0_9 A ) ( spare_0_9 B )
      ( spare_0_10 A1 ) ( spare_0_10 A2 ) ( spare_0_10 B ) ( spare_0_11 A1 ) ( spare_0_11 A2 ) ( spare_0_11 B )
      ( spare_0_12 A1 ) ( spare_0_12 A2 ) ( spare_0_12 B1 ) ( spare_0_12 B2 )
      ( spare_0_13 A1 ) ( spare_0_13 A2 ) ( spare_0_13 B1 ) ( spare_0_13 B2 ) ( spare_0_14 D ) + USE SIGNAL ;
    - ready ( PIN ready ) ( u_arbiter.request B ) ( spare_0_0 A ) + USE SIGNAL ;
    - ready_n ( spare_0_0 Y ) ( u_arbiter.credit_q D ) + USE SIGNAL ;
    - credit ( u_arbiter.credit_q QN ) ( u_arbiter.request A ) + USE SIGNAL ;
    - grant_d ( u_arbiter.request Y ) + USE SIGNAL ;
    - grant ( u_arbiter.grant_q QN ) ( PIN grant ) + USE SIGNAL ;
END NETS
END DESIGN
