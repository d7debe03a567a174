VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30240 ) ;
ROW ROW_0 CoreSite 0 0 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 125 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 125 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 125 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 125 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_a sg13g2_inv_1 + PLACED ( 4800 3780 ) FS ;
    - u_b sg13g2_inv_1 + PLACED ( 9600 3780 ) FS ;
    - spare_1_0_nand2_2 sg13g2_nand2_2 + PLACED ( 14400 7560 ) N ;
    - spare_1_0_sdfrbpq_1 sg13g2_sdfrbpq_1 + PLACED ( 19200 7560 ) N ;
    - spare_1_0_inv_2 sg13g2_inv_2 + PLACED ( 14400 11340 ) FS ;
    - spare_1_tie1 sg13g2_tielo + PLACED ( 17280 11340 ) FS ;
    - spare_1_tie2 sg13g2_tiehi + PLACED ( 19680 11340 ) FS ;
    - spare_2_0_inv_2 sg13g2_inv_2 + PLACED ( 43200 18900 ) FS ;
    - spare_2_0_nand2_2 sg13g2_nand2_2 + PLACED ( 46080 18900 ) FS ;
    - spare_2_tie1 sg13g2_tielo + PLACED ( 49920 18900 ) FS ;
END COMPONENTS
END DESIGN
