# ----------------------------------------------------------------------------
# topmetal2_close_straps.def  TopMetal2 pairs at the edges of TM2.bR
# ----------------------------------------------------------------------------
# Only the first pair breaks the rule: two 6 um straps 3 um apart over
# 300 um. The others are 6 um apart, 2.2 um wide, side by side for 40 um
# only, or 5.0 um wide, which is not wider than 5 um.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topmetal2_close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;

SPECIALNETS 2 ;
    - VDD
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 50000 100000 ) ( 350000 100000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 50000 200000 ) ( 350000 200000 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 50000 300000 ) ( 350000 300000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 50000 400000 ) ( 250000 400000 )
      NEW TopMetal2 5000 + SHAPE RING ( 50000 500000 ) ( 550000 500000 )
      + USE POWER ;
    - VSS
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 50000 109000 ) ( 350000 109000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 50000 212000 ) ( 350000 212000 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 50000 305200 ) ( 350000 305200 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 210000 409000 ) ( 400000 409000 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 50000 506600 ) ( 550000 506600 )
      + USE GROUND ;
END SPECIALNETS

END DESIGN
