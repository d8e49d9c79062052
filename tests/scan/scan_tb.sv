// =============================================================================
// scan_tb.sv  Scan chain shift testbench of the mcdi netlist
// =============================================================================

`timescale 1ns/1ps

module scan_tb;

  // Chain count, SEGMENT, FLOPS, chain_length and sample_flops()
  `include "scan_setup.svh"

  localparam int  STEPS     = 4 * SEGMENT;
  localparam real PERIOD_NS = 10.0;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;

  // Both clocks run at the shift rate with aligned edges
  always #(PERIOD_NS / 2) begin
    core_clk = ~core_clk;
    axil_clk = ~axil_clk;
  end

  logic               test_mode = 1'b1;
  logic               scan_en   = 1'b1;
  logic [CHAINS-1:0]  scan_in   = '0;
  wire  [CHAINS-1:0]  scan_out;

  wire                irq, m_axis_tlast, m_axis_tvalid, s_axis_tready;
  wire                s_axil_arready, s_axil_awready, s_axil_bvalid, s_axil_rvalid, s_axil_wready;
  wire  [63:0]        m_axis_tdata;
  wire  [3:0]         m_axis_tdest, m_axis_tuser;
  wire  [1:0]         s_axil_bresp, s_axil_rresp;
  wire  [31:0]        s_axil_rdata;

  mcdi dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .axil_clk       (axil_clk),
    .axil_rst_n     (1'b1),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (8'd0),
    .s_axis_tdest   (4'd0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tdest   (m_axis_tdest),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Stimulus and chain map
  // ---------------------------------------------------------------------------
  // stream[t] is the scan_in word at shift edge t: zeros, ones, then two
  // pseudo-random segments, SEGMENT edges each.
  logic [CHAINS-1:0] stream [1:STEPS];
  int                flop_chain    [FLOPS];
  int                flop_position [FLOPS];

  initial begin
    $readmemh("scan_stream.hex", stream);
    $readmemh("scan_flop_chain.hex", flop_chain);
    $readmemh("scan_flop_position.hex", flop_position);
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  logic [CHAINS-1:0] polarity;
  int                measured_length [CHAINS];
  int                mismatches      [CHAINS];
  int                unknowns        [CHAINS];
  logic [FLOPS-1:0]  flop_qn;
  logic [FLOPS-1:0]  flop_polarity;
  int                flop_errors     [CHAINS];
  int                failures;

  // scan_out after edge t carries the bit that entered at edge t - L + 1
  task automatic observe(input int t);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length = chain_length[chain];
      logic expected;
      if (t == SEGMENT) begin
        polarity[chain] = scan_out[chain];
      end
      if (t > SEGMENT && t <= 2 * SEGMENT && measured_length[chain] == 0
          && scan_out[chain] !== polarity[chain]) begin
        measured_length[chain] = t - SEGMENT;
      end
      if (t >= SEGMENT && t >= length) begin
        expected = stream[t - length + 1][chain] ^ polarity[chain];
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
          if (unknowns[chain] <= 3) $display("SCAN chain %0d: scan_out unknown (%b) after edge %0d", chain, scan_out[chain], t);
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) $display("SCAN chain %0d: scan_out %b, expected %b after edge %0d", chain, scan_out[chain], expected, t);
        end
      end
    end
  endtask

  // Every flop against its place in the chain file
  task automatic check_flops(input int t);
    sample_flops(flop_qn);
    for (int flop = 0; flop < FLOPS; flop++) begin
      int   chain = flop_chain[flop];
      logic expected;
      if (t == SEGMENT) begin
        flop_polarity[flop] = flop_qn[flop];
      end
      expected = stream[t - flop_position[flop]][chain] ^ flop_polarity[flop];
      if ($isunknown(flop_qn[flop]) || flop_qn[flop] !== expected) begin
        flop_errors[chain]++;
        if (flop_errors[chain] <= 3) $display("SCAN chain %0d position %0d: QN %b, expected %b after edge %0d", chain, flop_position[flop], flop_qn[flop], expected, t);
      end
    end
  endtask

  initial begin
    polarity = 'x;
    foreach (measured_length[chain]) begin
      measured_length[chain] = 0;
      mismatches[chain]      = 0;
      unknowns[chain]        = 0;
      flop_errors[chain]     = 0;
    end
    #1;
    scan_in = stream[1];

    for (int t = 1; t <= STEPS; t++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      observe(t);
      if (t == SEGMENT || t == 2 * SEGMENT || t == 3 * SEGMENT) check_flops(t);
      if (t < STEPS) scan_in = stream[t + 1];
    end

    // Verdict by chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic good;
      good = !$isunknown(polarity[chain]) && measured_length[chain] == chain_length[chain]
             && mismatches[chain] == 0 && unknowns[chain] == 0 && flop_errors[chain] == 0;
      $display("SCAN CHAIN %0d length %0d measured %0d polarity %b mismatches %0d unknown %0d flop_errors %0d %s",
               chain, chain_length[chain], measured_length[chain], polarity[chain], mismatches[chain],
               unknowns[chain], flop_errors[chain], good ? "PASS" : "FAIL");
      if (!good) failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d flops, %0d shift edges", CHAINS, FLOPS, STEPS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
