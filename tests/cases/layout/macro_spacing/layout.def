VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcdi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184140 184140 ) ;
COMPONENTS 2 ;
    - u_cp1.u_macro fakeram_256x64 + FIXED ( 55890 2160 ) N ;
    - u_cn0.u_macro fakeram_256x64 + FIXED ( 72630 2160 ) FN ;
END COMPONENTS
END DESIGN
