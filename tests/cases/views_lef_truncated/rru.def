# DEF header of rru from route-2: die and pin count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 261684 174420 ) ;
PINS 3130 ;
