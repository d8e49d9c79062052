VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcdi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184140 184140 ) ;
COMPONENTS 6 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 60000 50000 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 70000 50000 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 80000 50000 ) N ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 90000 50000 ) N ;
    - spare_c00_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 50000 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET si0 + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET si1 + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET q1 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET q4 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( spare_c00_SDFHx1_0 CLK ) + USE CLOCK ;
    - si0 ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - q0 ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - q1 ( f1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - si1 ( PIN scan_in[1] ) ( f2 SI ) + USE SIGNAL ;
    - q2 ( f2 QN ) ( f3 SI ) + USE SIGNAL ;
    - q3 ( f3 QN ) ( f4 SI ) + USE SIGNAL ;
    - q4 ( f4 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
