VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pampero ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700000 800000 ) ;
ROW row0 CoreSite 2400 3780 N DO 3000 BY 1 STEP 480 0 ;
ROW row1 CoreSite 2400 7560 FS DO 3000 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
- u_sector0 sector + FIXED ( 10000 270060 ) N ;
- u_sector1 sector + FIXED ( 430000 270060 ) N ;
- u_sector2 sector + FIXED ( 850000 270060 ) N ;
- u_sector3 sector + FIXED ( 1270000 270060 ) N ;
- u_table0 RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 500000 60480 ) N ;
- u_table1 RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 900000 60480 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 100000 ) N ;
- res_valid[0] + NET res_valid[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 500 50000 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( u_sector0 clk ) ;
- res_valid[0] ( PIN res_valid[0] ) ;
END NETS
END DESIGN
