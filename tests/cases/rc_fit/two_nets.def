VERSION 5.8 ;
DESIGN rc_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
- a ( u1 Y ) ( u2 A )
  + ROUTED Metal2 ( 1000 1000 ) ( 21000 * ) Via2_YX
    NEW Metal3 ( 21000 1000 ) ( * 11000 ) ;
- b ( u3 Y ) ( u4 A )
  + ROUTED Metal4 ( 5000 5000 ) ( 45000 * ) ;
END NETS
END DESIGN
