# Hand-made small layout with one spare group beside a cell of the logic:
# every spare input on one of two tie-low nets, eight loads on the first,
# every spare fixed and no spare output on a net.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 CoreSite 1920 3780 N DO 116 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 7560 FS DO 116 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1920 11340 N DO 116 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - spare_case_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 10080 3780 ) N ;
    - spare_case_nand2_0 sg13g2_nand2_2 + FIXED ( 10080 7560 ) FS ;
    - spare_case_nor2_0 sg13g2_nor2_2 + FIXED ( 12960 7560 ) FS ;
    - spare_case_inv_0 sg13g2_inv_2 + FIXED ( 15840 7560 ) FS ;
    - spare_case_tiehi_0 sg13g2_tiehi + FIXED ( 17760 7560 ) FS ;
    - spare_case_tie_0 sg13g2_tielo + FIXED ( 26880 3780 ) N ;
    - spare_case_tie_1 sg13g2_tielo + FIXED ( 19680 7560 ) FS ;
    - u_logic sg13g2_inv_2 + PLACED ( 40320 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - in_a ( PIN in_a ) ( u_logic A ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( u_logic Y ) + USE SIGNAL ;
    - spare_case_tie0 ( spare_case_tie_0 L_LO ) ( spare_case_flop_0 CLK ) ( spare_case_flop_0 RESET_B )
      ( spare_case_flop_0 SCD ) ( spare_case_flop_0 D ) ( spare_case_flop_0 SCE ) ( spare_case_nand2_0 A )
      ( spare_case_nand2_0 B ) ( spare_case_nor2_0 A ) + USE SIGNAL ;
    - spare_case_tie1 ( spare_case_tie_1 L_LO ) ( spare_case_nor2_0 B ) ( spare_case_inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
