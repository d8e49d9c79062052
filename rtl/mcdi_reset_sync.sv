// ============================================================================
// mcdi_reset_sync.sv  Reset synchronizer of one clock domain
// ============================================================================

module mcdi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_port,
  output logic reset_logic
);

  logic stage1;
  logic stage2_n;
  logic stage2;
  logic stage3;

  // Synchronizer cells
  // The kit cell has only an inverted output, so the first stage holds the
  // reset active high and the second active low. The asynchronous set and
  // reset pins are tied off because assertion is synchronized as well.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (rst_n),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (stage1)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (stage2_n)
  );

  assign stage2 = ~stage2_n;

  // Logic reset stage
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // Outputs
  // Port handshakes drop one cycle before the logic enters reset and stay
  // low until the cycle in which the logic leaves it.
  assign reset_port  = test_mode ? ~rst_n : (stage2 | stage3);
  assign reset_logic = test_mode ? ~rst_n : stage3;

endmodule
