VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcdi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184140 184140 ) ;
COMPONENTS 2 ;
    - u_fine INVx1_ASAP7_75t_R + PLACED ( 90000 90000 ) N ;
    - u_stray INVx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
END COMPONENTS
BLOCKAGES 17 ;
    - LAYER V0 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER M1 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER V1 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER M2 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER V2 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER M3 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER V3 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER M4 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER V4 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER M5 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER V5 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER M6 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER V6 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER M7 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER V9 RECT ( 0 0 ) ( 24000 24000 ) ;
    - LAYER Pad RECT ( 0 0 ) ( 24000 24000 ) ;
    - PLACEMENT RECT ( 0 0 ) ( 24000 24000 ) ;
END BLOCKAGES
END DESIGN
