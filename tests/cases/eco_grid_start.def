VERSION 5.8 ;
DESIGN eco_grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 300 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 )
      NEW Metal5 2200 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 300 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 0 ) ;
END SPECIALNETS
END DESIGN
