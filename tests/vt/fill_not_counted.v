// =============================================================================
// fill_not_counted.v  Netlist with one SLVT cell in eight and SLVT fill
// =============================================================================
// The SLVT fill cells would bring the share over the limit if counted.

module vt_fill (a, b, c, y, z);
 input a;
 input b;
 input c;
 output y;
 output z;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 INVx1_ASAP7_75t_SL u1 (.A(a),
    .Y(n1));
 NAND2xp5_ASAP7_75t_L u2 (.A(n1),
    .B(b),
    .Y(n2));
 BUFx2_ASAP7_75t_L u3 (.A(c),
    .Y(n3));
 AND2x2_ASAP7_75t_L u4 (.A(n2),
    .B(n3),
    .Y(n4));
 OR2x2_ASAP7_75t_R u5 (.A(n4),
    .B(a),
    .Y(n5));
 INVx2_ASAP7_75t_R u6 (.A(n5),
    .Y(n6));
 BUFx2_ASAP7_75t_R u7 (.A(n6),
    .Y(y));
 BUFx2_ASAP7_75t_R u8 (.A(n4),
    .Y(z));
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLER_ASAP7_75t_SL FILLER_1 ();
 FILLER_ASAP7_75t_SL FILLER_2 ();
 FILLER_ASAP7_75t_SL FILLER_3 ();
 FILLERxp5_ASAP7_75t_SL FILLER_4 ();
 FILLERxp5_ASAP7_75t_SL FILLER_5 ();
 FILLERxp5_ASAP7_75t_SL FILLER_6 ();
endmodule
