// ============================================================================
// mcdi_job_queue.sv  Job descriptors for the engine and the blender
// ============================================================================

module mcdi_job_queue
  import mcdi_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  logic      test_mode,

  input  logic      store,
  input  logic      push,
  input  job_info_t push_info,
  input  logic      push_clear,
  output job_info_t tail_info,

  output logic      job_e_valid,
  input  logic      job_e_ready,
  output job_info_t job_e_info,
  output logic      job_e_clear,

  output logic      job_b_valid,
  input  logic      job_b_ready,
  output job_info_t job_b_info,
  output logic      job_b_clear
);

  // Both readers share one store; an entry is free once both have taken it
  job_info_t  entries [2];
  logic [1:0] write_pointer;
  logic [1:0] engine_pointer;
  logic [1:0] blender_pointer;

  assign job_e_valid = write_pointer != engine_pointer;
  assign job_b_valid = write_pointer != blender_pointer;
  assign job_e_info  = entries[engine_pointer[0]];
  assign job_b_info  = entries[blender_pointer[0]];
  assign tail_info   = entries[~write_pointer[0]];

  // A cadence clear taken by a job travels with it. Unlike the descriptor it
  // is written only with the push.
  logic [1:0] clear_entries;

  assign job_e_clear = clear_entries[engine_pointer[0]];
  assign job_b_clear = clear_entries[blender_pointer[0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_entries <= 2'd0;
    end else if (push) begin
      clear_entries[write_pointer[0]] <= push_clear;
    end
  end

  // The free entry is written at every offered first beat and kept by push,
  // which keeps the acceptance decision off the entry enables
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic      entry_clk;
    job_info_t held_info;

    mcdi_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store & write_pointer[0] == 1'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_info <= push_info;
    end

    assign entries[entry] = held_info;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer   <= 2'd0;
      engine_pointer  <= 2'd0;
      blender_pointer <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (job_e_valid && job_e_ready) begin
        engine_pointer <= engine_pointer + 2'd1;
      end
      if (job_b_valid && job_b_ready) begin
        blender_pointer <= blender_pointer + 2'd1;
      end
    end
  end

  // The checks start once a reset has been seen. The mark is a pattern, so
  // that no start state before the first reset counts as seen.
  logic [7:0] reset_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark <= 8'ha5;
    end
  end

  // Gating keeps at most one job waiting, so the free entry is never in use
  store_with_room : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5)
    store |-> (2'(write_pointer - engine_pointer) != 2'd2) && (2'(write_pointer - blender_pointer) != 2'd2));

endmodule
