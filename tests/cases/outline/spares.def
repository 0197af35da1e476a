# good.def with two fixed spare cells in the west strip, which take the
# starting utilization from 51.5 % to 53.7 %. spares_count.txt gives the
# area of good.def's cells as the synthesized area, so the check fails
# only if it counts the spares.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 144000 ) ;
ROW ROW_0 CoreSite 2880 3780 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2880 7560 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2880 11340 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2880 15120 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 2880 18900 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 2880 22680 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 2880 26460 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 2880 30240 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 2880 34020 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 2880 37800 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 2880 41580 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 2880 45360 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 2880 49140 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 2880 52920 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 2880 56700 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 2880 60480 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 2880 64260 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 2880 68040 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 2880 71820 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 2880 75600 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 2880 79380 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 2880 83160 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 2880 86940 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 2880 90720 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 2880 94500 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 2880 98280 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 2880 102060 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 2880 105840 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 2880 109620 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 2880 113400 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 2880 117180 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 2880 120960 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 2880 124740 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 2880 128520 FS DO 176 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 2880 132300 N DO 176 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 2880 136080 FS DO 176 BY 1 STEP 480 0 ;
COMPONENTS 29 ;
    - u_area0 case_partition + FIXED ( 30000 6000 ) N ;
    - u_area1 case_partition + FIXED ( 30000 58000 ) N ;
    - u_area2 case_partition + FIXED ( 30000 110000 ) N ;
    - u_flop0 sg13g2_sdfrbp_2 + PLACED ( 2880 3780 ) N ;
    - u_flop1 sg13g2_sdfrbp_2 + PLACED ( 2880 7560 ) FS ;
    - u_flop2 sg13g2_sdfrbp_2 + PLACED ( 2880 11340 ) N ;
    - u_flop3 sg13g2_sdfrbp_2 + PLACED ( 2880 15120 ) FS ;
    - u_flop4 sg13g2_sdfrbp_2 + PLACED ( 2880 18900 ) N ;
    - u_flop5 sg13g2_sdfrbp_2 + PLACED ( 2880 22680 ) FS ;
    - u_flop6 sg13g2_sdfrbp_2 + PLACED ( 2880 26460 ) N ;
    - u_flop7 sg13g2_sdfrbp_2 + PLACED ( 2880 30240 ) FS ;
    - u_flop8 sg13g2_sdfrbp_2 + PLACED ( 2880 34020 ) N ;
    - u_flop9 sg13g2_sdfrbp_2 + PLACED ( 2880 37800 ) FS ;
    - u_flop10 sg13g2_sdfrbp_2 + PLACED ( 2880 41580 ) N ;
    - u_flop11 sg13g2_sdfrbp_2 + PLACED ( 2880 45360 ) FS ;
    - u_flop12 sg13g2_sdfrbp_2 + PLACED ( 2880 49140 ) N ;
    - u_flop13 sg13g2_sdfrbp_2 + PLACED ( 2880 52920 ) FS ;
    - u_flop14 sg13g2_sdfrbp_2 + PLACED ( 2880 56700 ) N ;
    - u_flop15 sg13g2_sdfrbp_2 + PLACED ( 2880 60480 ) FS ;
    - u_flop16 sg13g2_sdfrbp_2 + PLACED ( 2880 64260 ) N ;
    - u_flop17 sg13g2_sdfrbp_2 + PLACED ( 2880 68040 ) FS ;
    - u_flop18 sg13g2_sdfrbp_2 + PLACED ( 2880 71820 ) N ;
    - u_flop19 sg13g2_sdfrbp_2 + PLACED ( 2880 75600 ) FS ;
    - u_flop20 sg13g2_sdfrbp_2 + PLACED ( 2880 79380 ) N ;
    - u_flop21 sg13g2_sdfrbp_2 + PLACED ( 2880 83160 ) FS ;
    - u_flop22 sg13g2_sdfrbp_2 + PLACED ( 2880 86940 ) N ;
    - u_flop23 sg13g2_sdfrbp_2 + PLACED ( 2880 90720 ) FS ;
    - spare_case_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 2880 98280 ) FS ;
    - spare_case_nand2_0 sg13g2_nand2_2 + FIXED ( 2880 102060 ) N ;
END COMPONENTS
END DESIGN
