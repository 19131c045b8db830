VERSION 5.8 ;
DESIGN xcor_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 93000 0 ) ( 93000 400000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 1600 + SHAPE STRIPE ( 0 43000 ) ( 400000 43000 ) ;
END SPECIALNETS
END DESIGN
