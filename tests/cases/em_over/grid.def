VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 1 ;
- VDD
  + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 100000 0 ) ( 100000 200000 )
    NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 50000 ) ( 200000 50000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 0 150000 ) ( 200000 150000 )
    NEW TopMetal1 0 + SHAPE STRIPE ( 100000 150000 ) TopVia2EWNS
  + USE POWER ;
END SPECIALNETS
END DESIGN
