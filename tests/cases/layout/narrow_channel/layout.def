VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcdi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184140 184140 ) ;
COMPONENTS 1 ;
    - u_cf1.u_macro fakeram_256x64 + FIXED ( 152010 2160 ) N ;
END COMPONENTS
END DESIGN
