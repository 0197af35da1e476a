# used.def with four spares connected only in part: the spare flop's reset
# is left on its tie, the NAND's input B is on no net, the NOR takes in_b but
# drives nothing, and the inverter drives the AND-OR-invert's A2 while its own
# input stays on its tie.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 CoreSite 1920 3780 N DO 116 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 7560 FS DO 116 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1920 11340 N DO 116 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - spare_case_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 10080 3780 ) N ;
    - spare_case_nand2_0 sg13g2_nand2_2 + FIXED ( 10080 7560 ) FS ;
    - spare_case_nor2_0 sg13g2_nor2_2 + FIXED ( 12960 7560 ) FS ;
    - spare_case_inv_0 sg13g2_inv_2 + FIXED ( 15840 7560 ) FS ;
    - spare_case_tiehi_0 sg13g2_tiehi + FIXED ( 17760 7560 ) FS ;
    - spare_case_a21oi_0 sg13g2_a21oi_2 + FIXED ( 21600 7560 ) FS ;
    - spare_case_tie_0 sg13g2_tielo + FIXED ( 26880 3780 ) N ;
    - spare_case_tie_1 sg13g2_tielo + FIXED ( 19680 7560 ) FS ;
    - u_first sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) N ;
    - u_logic sg13g2_inv_2 + PLACED ( 40320 11340 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL ;
    - out_z + NET out_z + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out + NET eco_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( u_first CLK ) ( spare_case_flop_0 CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_first RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_first SCE ) ( spare_case_flop_0 SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_first SCD ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( u_first D ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( spare_case_nor2_0 A ) + USE SIGNAL ;
    - first_q ( u_first Q ) ( u_logic A ) ( spare_case_nand2_0 A ) ( spare_case_flop_0 SCD ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( u_logic Y ) + USE SIGNAL ;
    - eco_next ( spare_case_nand2_0 Y ) ( spare_case_flop_0 D ) + USE SIGNAL ;
    - eco_q ( spare_case_flop_0 Q ) ( spare_case_a21oi_0 A1 ) ( PIN scan_out ) + USE SIGNAL ;
    - out_z ( PIN out_z ) ( spare_case_a21oi_0 Y ) + USE SIGNAL ;
    - eco_inverse ( spare_case_inv_0 Y ) ( spare_case_a21oi_0 A2 ) + USE SIGNAL ;
    - spare_case_tie0 ( spare_case_tie_0 L_LO ) ( spare_case_flop_0 RESET_B ) ( spare_case_nor2_0 B )
      ( spare_case_a21oi_0 B1 ) + USE SIGNAL ;
    - spare_case_tie1 ( spare_case_tie_1 L_LO ) ( spare_case_inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
