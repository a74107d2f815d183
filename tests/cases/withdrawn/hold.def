VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 1 ;
    - u_macro fakeram7_256x256 + FIXED ( 2000 2000 ) N ;
END COMPONENTS
END DESIGN
