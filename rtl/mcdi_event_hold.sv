// ============================================================================
// mcdi_event_hold.sv  Two-cycle hold of a core event
// ============================================================================

module mcdi_event_hold (
  input  logic clk,
  input  logic rst,
  input  logic event_pulse,
  output logic event_held
);

  logic first;
  logic second;

  // Hold window
  // An event in the first held cycle merges into the running window, so the
  // output is high for exactly two cycles per window and every register-clock
  // edge pair sees it once.
  always_ff @(posedge clk) begin
    if (rst) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= event_pulse & ~first;
      second <= first;
    end
  end

  assign event_held = first | second;

endmodule
