VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcdi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184140 184140 ) ;
COMPONENTS 3 ;
    - u_lp0.u_macro fakeram7_128x64 + FIXED ( 1080 77490 ) FN ;
    - u_cp0.u_macro fakeram_256x64 + FIXED ( 24030 1080 ) FN ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 90000 90000 ) N ;
END COMPONENTS
END DESIGN
