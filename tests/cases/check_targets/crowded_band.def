VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pampero ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700000 800000 ) ;
ROW row0 CoreSite 2400 3780 N DO 300 BY 1 STEP 480 0 ;
ROW row1 CoreSite 2400 7560 FS DO 300 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
- u_sector0 sector + FIXED ( 10000 270060 ) N ;
- u_sector1 sector + FIXED ( 430000 270060 ) N ;
- u_sector2 sector + FIXED ( 850000 270060 ) N ;
- u_sector3 sector + FIXED ( 1270000 270060 ) N ;
- u_table0 RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 500000 60480 ) N ;
- u_table1 RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 900000 60480 ) N ;
- crowd_0 sg13g2_sdfrbp_2 + PLACED ( 2400 3780 ) N ;
- crowd_1 sg13g2_sdfrbp_2 + PLACED ( 2400 7560 ) FS ;
- crowd_2 sg13g2_sdfrbp_2 + PLACED ( 21600 3780 ) N ;
- crowd_3 sg13g2_sdfrbp_2 + PLACED ( 21600 7560 ) FS ;
- crowd_4 sg13g2_sdfrbp_2 + PLACED ( 40800 3780 ) N ;
- crowd_5 sg13g2_sdfrbp_2 + PLACED ( 40800 7560 ) FS ;
- crowd_6 sg13g2_sdfrbp_2 + PLACED ( 60000 3780 ) N ;
- crowd_7 sg13g2_sdfrbp_2 + PLACED ( 60000 7560 ) FS ;
- crowd_8 sg13g2_sdfrbp_2 + PLACED ( 79200 3780 ) N ;
- crowd_9 sg13g2_sdfrbp_2 + PLACED ( 79200 7560 ) FS ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 100000 ) N ;
- s0_strip_valid + NET s0_strip_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 200000 500 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( u_sector0 clk ) ;
- s0_strip_valid ( PIN s0_strip_valid ) ;
END NETS
END DESIGN
