VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pampero ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700000 800000 ) ;
ROW row0 CoreSite 2400 3780 N DO 3000 BY 1 STEP 480 0 ;
ROW row1 CoreSite 2400 7560 FS DO 3000 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
- u_sector0 sector + FIXED ( 10000 270060 ) N ;
- u_sector1 sector + FIXED ( 430000 270060 ) N ;
- u_sector2 sector + FIXED ( 850000 270060 ) N ;
- u_sector3 sector + FIXED ( 1270000 270060 ) N ;
- u_table0 RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 500000 60480 ) N ;
- u_table1 RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 900000 60480 ) N ;
- u_ring.frame_bit sg13g2_sdfrbpq_1 + PLACED ( 100320 3780 ) N ;
- u_bridge.u_ack_sync.meta\$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 120480 3780 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 100000 ) N ;
- s0_strip_valid + NET s0_strip_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 200000 500 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 102520 ) N ;
- scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL + LAYER Metal5 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 105040 ) N ;
- scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 107560 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( u_sector0 clk ) ;
- s0_strip_valid ( PIN s0_strip_valid ) ;
- ring_clk ( PIN ring_clk ) ( u_ring.frame_bit CLK ) ( u_bridge.u_ack_sync.meta\$_DFF_PN0_ CLK ) ;
- scan_in[35] ( PIN scan_in[35] ) ( u_ring.frame_bit SCD ) ;
- u_ring.frame_bit ( u_ring.frame_bit Q ) ( u_bridge.u_ack_sync.meta\$_DFF_PN0_ SCD ) ;
- scan_out[35] ( u_bridge.u_ack_sync.meta\$_DFF_PN0_ Q ) ( PIN scan_out[35] ) ;
END NETS
END DESIGN
