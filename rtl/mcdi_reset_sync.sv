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
  logic stage_any;
  logic pin_reset;
  logic test_mode_n;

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
  assign stage_any = stage2 | stage3;

  // Test bypass
  // Kit cells that synthesis keeps as they are, so that with test_mode held
  // at 0 the reset pin reaches nothing but the synchronizer. A plain
  // multiplexer was merged into gates that kept the pin as a redundant input.
  INVx1_ASAP7_75t_L u_pin_invert (
    .A (rst_n),
    .Y (pin_reset)
  );

  INVx1_ASAP7_75t_L u_mode_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_port_select (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (test_mode_n),
    .B2 (stage_any),
    .Y  (reset_port)
  );

  AO22x1_ASAP7_75t_L u_logic_select (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (test_mode_n),
    .B2 (stage3),
    .Y  (reset_logic)
  );

endmodule
