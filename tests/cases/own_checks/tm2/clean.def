VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_clean ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 10000 ) ( 70000 10000 )
    NEW TopMetal2 6000 + SHAPE STRIPE ( 100000 10000 ) ( 140000 10000 )
    NEW TopMetal2 3000 + SHAPE STRIPE ( 10000 50000 ) ( 110000 50000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 21000 ) ( 70000 21000 )
    NEW TopMetal2 6000 + SHAPE STRIPE ( 120000 20000 ) ( 180000 20000 )
    NEW TopMetal2 3000 + SHAPE STRIPE ( 10000 56000 ) ( 110000 56000 ) ;
END SPECIALNETS
END DESIGN
