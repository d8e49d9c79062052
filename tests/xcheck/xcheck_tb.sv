// =============================================================================
// xcheck_tb.sv  Unknown values on mcdi control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 400;
  localparam real HALF_NS      = 0.4545;

  // ---------------------------------------------------------------------------
  // Clocks, resets and idle inputs
  // ---------------------------------------------------------------------------
  logic core_clk   = 1'b0;
  logic axil_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // axil_clk is core_clk divided by two with aligned rising edges
  always #(HALF_NS) begin
    core_clk = ~core_clk;
    if (core_clk) axil_clk = ~axil_clk;
  end

  wire         s_axis_tready, m_axis_tvalid, m_axis_tlast;
  wire  [3:0]  m_axis_tuser, m_axis_tdest;
  wire  [63:0] m_axis_tdata;
  wire         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq;
  wire  [1:0]  s_axil_bresp, s_axil_rresp;
  wire  [31:0] s_axil_rdata;
  wire  [15:0] scan_out;

  mcdi dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs by domain
  // ---------------------------------------------------------------------------
  localparam int SIGNALS = 10;
  localparam int CORE_SIGNALS = 4;

  function automatic bit unknown(input int index);
    case (index)
      0:       return $isunknown(s_axis_tready);
      1:       return $isunknown(m_axis_tvalid);
      2:       return $isunknown(m_axis_tlast);
      3:       return $isunknown(m_axis_tuser);
      4:       return $isunknown(s_axil_awready);
      5:       return $isunknown(s_axil_wready);
      6:       return $isunknown(s_axil_bvalid);
      7:       return $isunknown(s_axil_arready);
      8:       return $isunknown(s_axil_rvalid);
      default: return $isunknown(irq);
    endcase
  endfunction

  string names [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                             "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                             "s_axil_rvalid", "irq"};

  int unknown_count [SIGNALS];
  int checked_count [SIGNALS];
  int first_unknown [SIGNALS];
  int core_edges;
  int axil_edges;

  always @(posedge core_clk) core_edges++;
  always @(posedge axil_clk) axil_edges++;

  // ---------------------------------------------------------------------------
  // Reset sequence and checks
  // ---------------------------------------------------------------------------
  // Outputs are read at every falling edge of core_clk, half a cycle after
  // the last rising edge of either domain.
  initial begin
    int core_e4;
    int axil_e4;
    int failures;
    foreach (unknown_count[index]) begin
      unknown_count[index] = 0;
      checked_count[index] = 0;
      first_unknown[index] = -1;
    end
    core_edges = 0;
    axil_edges = 0;
    $timeformat(-12, 0, " ps", 0);

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    core_e4 = core_edges + 4;
    axil_e4 = axil_edges + 4;
    $display("XCHECK resets released at %0t, core E4 is core edge %0d, axil E4 is axil edge %0d",
             $realtime, core_e4, axil_e4);

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      for (int index = 0; index < SIGNALS; index++) begin
        bit checked;
        checked = index < CORE_SIGNALS ? core_edges >= core_e4 : axil_edges >= axil_e4;
        if (checked) checked_count[index]++;
        if (checked && unknown(index)) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = index < CORE_SIGNALS ? core_edges - core_e4 : axil_edges - axil_e4;
            $display("XCHECK %s unknown at %0t, %0d cycles after its E4", names[index], $realtime,
                     first_unknown[index]);
          end
          unknown_count[index]++;
        end
      end
    end

    failures = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      $display("XCHECK SIGNAL %-15s unknown in %0d of %0d samples %s", names[index],
               unknown_count[index], checked_count[index],
               unknown_count[index] == 0 && checked_count[index] > 0 ? "PASS" : "FAIL");
      if (unknown_count[index] != 0 || checked_count[index] == 0) failures++;
    end
    $display("XCHECK INFO data outputs still unknown at the end: m_axis_tdata %0d, m_axis_tdest %0d, s_axil_rdata %0d, scan_out %0d",
             $isunknown(m_axis_tdata), $isunknown(m_axis_tdest), $isunknown(s_axil_rdata), $isunknown(scan_out));
    if (failures == 0) begin
      $display("XCHECK PASS %0d control outputs known from E4 for %0d core cycles", SIGNALS, CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL %0d of %0d control outputs unknown after E4", failures, SIGNALS);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
