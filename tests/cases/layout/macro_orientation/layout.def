VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcdi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184140 184140 ) ;
COMPONENTS 2 ;
    - u_lp0.u_macro fakeram7_128x64 + FIXED ( 1080 77490 ) FN ;
    - u_ln0.u_macro fakeram7_128x64 + FIXED ( 166320 77490 ) S ;
END COMPONENTS
END DESIGN
