# Bad case for scripts/bumps.py: an M9 supply wire drawn as a ring piece,
# which the feed point script does not read
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unread_m9 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1500 + SHAPE STRIPE ( 18750 0 ) ( 18750 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 23750 0 ) ( 23750 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 28750 0 ) ( 28750 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 68750 0 ) ( 68750 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 73750 0 ) ( 73750 100000 )
      NEW M9 1500 + SHAPE RING ( 78750 0 ) ( 78750 100000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1500 + SHAPE STRIPE ( 21250 0 ) ( 21250 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 26250 0 ) ( 26250 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 31250 0 ) ( 31250 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 71250 0 ) ( 71250 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 76250 0 ) ( 76250 100000 ) ;
END SPECIALNETS
END DESIGN
