VERSION 5.8 ;
DESIGN rdo_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 40000 1000 ) ( 40000 59000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 37500 1000 ) ( 37500 59000 ) ;
END SPECIALNETS
END DESIGN
