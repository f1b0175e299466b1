# expect: BUMPS PASS
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bumps_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 21000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 2000 1000 ) ( * 19000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 5000 ) ( 3000 5000 )
      NEW M8 0 + SHAPE STRIPE ( 2000 5000 ) VIA89
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 6000 1000 ) ( 6000 19000 )
      + RECT M9 ( 5200 19000 ) ( 6800 20000 )
      ;
END SPECIALNETS
END DESIGN
