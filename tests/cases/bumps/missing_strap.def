# Bad case for scripts/bumps.py: a 100 x 100 um die whose VSS bump at
# (75, 25) has two M9 straps of its net under its pad, not three
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN missing_strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1500 + SHAPE STRIPE ( 18750 0 ) ( 18750 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 23750 0 ) ( 23750 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 28750 0 ) ( 28750 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 68750 0 ) ( 68750 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 73750 0 ) ( 73750 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 78750 0 ) ( 78750 100000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1500 + SHAPE STRIPE ( 21250 0 ) ( 21250 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 26250 0 ) ( 26250 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 31250 0 ) ( 31250 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 71250 0 ) ( 71250 100000 )
      NEW M9 1500 + SHAPE STRIPE ( 76250 0 ) ( 76250 100000 ) ;
END SPECIALNETS
END DESIGN
