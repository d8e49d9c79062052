VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcdi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184140 184140 ) ;
COMPONENTS 1 ;
    - u_lp0.u_macro fakeram7_128x64 + FIXED ( 2160 86400 ) N ;
END COMPONENTS
END DESIGN
