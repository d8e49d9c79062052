VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcdi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 184140 ) ;
TRACKS Y 16 DO 2877 STEP 64 LAYER M6 ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 20016 ) ( 10000 20016 )
      NEW M6 288 + SHAPE STRIPE ( 0 100016 ) ( 10000 100016 )
      NEW M7 544 + SHAPE STRIPE ( 1040 0 ) ( 1040 184140 )
      NEW M7 544 + SHAPE STRIPE ( 3024 0 ) ( 3024 184140 )
      NEW M7 544 + SHAPE STRIPE ( 5008 0 ) ( 5008 184140 )
      NEW M7 544 + SHAPE STRIPE ( 6992 0 ) ( 6992 184140 )
      NEW M7 544 + SHAPE STRIPE ( 8976 0 ) ( 8976 184140 ) ;
END SPECIALNETS
END DESIGN
