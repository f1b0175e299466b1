# expect: FAIL .*COMPONENTS holds no components
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1620 ) ;
COMPONENTS 0 ;
END COMPONENTS

END DESIGN
