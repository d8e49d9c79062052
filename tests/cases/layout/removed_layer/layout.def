VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcdi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184140 184140 ) ;
TRACKS X 16 DO 2877 STEP 64 LAYER M7 ;
TRACKS Y 116 DO 2300 STEP 80 LAYER M8 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
