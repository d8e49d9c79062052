// ============================================================================
// mcdi_tb.sv  Self-checking top-level testbench of mcdi
// ============================================================================

`timescale 1ns/1ps

module mcdi_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int IN_BEATS_MAX  = 1 << 17;
  localparam int OUT_BEATS_MAX = 1 << 17;
  localparam int JOBS_MAX      = 512;
  localparam int CHECKS_MAX    = 128;
  localparam int FIELDS_MAX    = 64;
  localparam int FIELD_WORDS   = 6;
  localparam int INJECT_MAX    = 16;
  localparam int MISMATCH_MAX  = 4;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_FIELD_ROWS     = 12'h008;
  localparam logic [11:0] ADDR_CAD_STILL      = 12'h00C;
  localparam logic [11:0] ADDR_CAD_COMB       = 12'h010;
  localparam logic [11:0] ADDR_CAD_LOCK       = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h024;
  localparam logic [11:0] ADDR_LAST_FIELD     = 12'h030;
  localparam logic [11:0] ADDR_LAST_SAME      = 12'h034;
  localparam logic [11:0] ADDR_LAST_COMB_PREV = 12'h038;
  localparam logic [11:0] ADDR_LAST_COMB_NEXT = 12'h03C;
  localparam logic [11:0] ADDR_CH_STATUS      = 12'h040;
  localparam logic [11:0] ADDR_BLOCK_COUNT    = 12'h080;
  localparam logic [11:0] ADDR_ERROR_COUNT    = 12'h084;

  localparam logic [31:0] ID_VALUE = 32'h4D43_4449;

  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_RO       = 1;
  localparam int KIND_RW       = 2;
  localparam int KIND_W1C      = 3;

  localparam int IRQ_FIELD_DONE     = 0;
  localparam int IRQ_STREAM_ERROR   = 1;
  localparam int IRQ_CADENCE_CHANGE = 2;

  // Injected marker errors
  localparam int ERROR_BUFFER      = 0;
  localparam int ERROR_LINE_START  = 1;
  localparam int ERROR_TILE_START  = 2;
  localparam int ERROR_TLAST_SET   = 3;
  localparam int ERROR_TLAST_CLEAR = 4;
  localparam int ERROR_TDEST       = 5;

  // Fabric beat fields in in.hex
  localparam int BIT_TILE_START  = 128;
  localparam int BIT_FIELD_START = 129;
  localparam int BIT_LINE_START  = 134;
  localparam int BIT_TLAST       = 140;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic   core_clk   = 1'b0;
  logic   axil_clk   = 1'b0;
  real    period_ns  = 0.909;
  int     period_ps  = 909;
  longint core_cycle = 0;
  longint axil_cycle = 0;
  realtime core_edge_time = 0.0;
  realtime axil_edge_time = 0.0;

  // axil_clk toggles at every core_clk rising edge, so its rising edges fall
  // on the odd core cycles.
  initial begin : clocks
    int low_ps;
    int high_ps;
    if ($value$plusargs("period_ns=%f", period_ns) == 0) period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    if (period_ps < 2) period_ps = 2;
    low_ps  = period_ps / 2;
    high_ps = period_ps - low_ps;
    forever begin
      #(low_ps / 1000.0);
      core_cycle++;
      core_edge_time = $realtime;
      if (axil_clk == 1'b0) begin
        axil_cycle++;
        axil_edge_time = $realtime;
      end
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_rst_n      = 1'b0;
  logic         axil_rst_n      = 1'b0;
  logic [127:0] s_axis_tdata    = '0;
  logic         s_axis_tvalid   = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast    = 1'b0;
  logic [7:0]   s_axis_tuser    = '0;
  logic [3:0]   s_axis_tdest    = '0;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready   = 1'b0;
  wire          m_axis_tlast;
  wire  [3:0]   m_axis_tuser;
  wire  [3:0]   m_axis_tdest;
  logic [11:0]  s_axil_awaddr   = '0;
  logic         s_axil_awvalid  = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata    = '0;
  logic [3:0]   s_axil_wstrb    = '0;
  logic         s_axil_wvalid   = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready   = 1'b0;
  logic [11:0]  s_axil_araddr   = '0;
  logic         s_axil_arvalid  = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready   = 1'b0;
  wire          irq;
  logic         test_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic [15:0]  scan_in         = '0;
  wire  [15:0]  scan_out;

  mcdi dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tdest   (s_axis_tdest),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tdest   (m_axis_tdest),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string test_name = "";
  string case_root = "tests/cases";
  int    mismatches = 0;
  bit    finished = 1'b0;

  // The simulator completes the time step after $finish, so the calling
  // process is parked to keep it from printing more.
  task automatic fail(input string reason);
    if (!finished) $display("BENCH FAIL %s", reason);
    finished = 1'b1;
    $finish;
    forever #1;
  endtask

  task automatic pass();
    if (!finished) $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // ==========================================================================
  // Register table
  // ==========================================================================

  function automatic int reg_kind(input logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == ADDR_ID) return KIND_RO;
    if (word == ADDR_CTRL || word == ADDR_FIELD_ROWS || word == ADDR_CAD_STILL ||
        word == ADDR_CAD_COMB || word == ADDR_CAD_LOCK || word == ADDR_IRQ_ENABLE) return KIND_RW;
    if (word == ADDR_IRQ_STATUS) return KIND_W1C;
    if (word >= ADDR_LAST_FIELD && word <= ADDR_LAST_COMB_NEXT) return KIND_RO;
    if (word >= ADDR_CH_STATUS && word < ADDR_CH_STATUS + 12'h040) return KIND_RO;
    if (word == ADDR_BLOCK_COUNT || word == ADDR_ERROR_COUNT) return KIND_RO;
    return KIND_UNMAPPED;
  endfunction

  function automatic logic [31:0] reg_reset(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_ID:         return ID_VALUE;
      ADDR_CTRL:       return 32'h0000_0020;
      ADDR_FIELD_ROWS: return 32'h0000_0022;
      ADDR_CAD_STILL:  return 32'h0001_FE00;
      ADDR_CAD_COMB:   return 32'h0001_FE00;
      ADDR_CAD_LOCK:   return 32'h0000_0204;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  // Bits that a write can change; every other bit reads as zero
  function automatic logic [31:0] reg_mask(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_CTRL:       return 32'h0000_0073;
      ADDR_FIELD_ROWS: return 32'h0000_003F;
      ADDR_CAD_STILL:  return 32'hFFFF_FFFF;
      ADDR_CAD_COMB:   return 32'hFFFF_FFFF;
      ADDR_CAD_LOCK:   return 32'h0000_0F0F;
      ADDR_IRQ_ENABLE: return 32'h0000_0007;
      ADDR_IRQ_STATUS: return 32'h0000_0007;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [143:0] in_beats      [IN_BEATS_MAX];
  logic [79:0]  out_beats     [OUT_BEATS_MAX];
  logic [31:0]  case_cfg      [16];
  logic [31:0]  job_first_in  [JOBS_MAX];
  logic [31:0]  job_first_out [JOBS_MAX + 1];
  logic [31:0]  job_flags     [JOBS_MAX];
  logic [31:0]  reg_checks    [2 * CHECKS_MAX];
  logic [31:0]  field_ends    [FIELD_WORDS * FIELDS_MAX];
  int           in_count   = 0;
  int           out_count  = 0;
  int           job_count  = 0;
  int           check_count = 0;
  int           field_count = 0;
  string        case_name  = "";

  task automatic need_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("case file %s is missing", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string dir;
    dir = {case_root, "/", name};
    case_name = name;
    need_file({dir, "/cfg.hex"});
    need_file({dir, "/in.hex"});
    need_file({dir, "/out.hex"});
    need_file({dir, "/job_in.hex"});
    need_file({dir, "/job_out.hex"});
    need_file({dir, "/job_flags.hex"});
    need_file({dir, "/regs.hex"});
    need_file({dir, "/fields.hex"});

    // All-ones fill marks lines that the files did not provide
    for (int i = 0; i < IN_BEATS_MAX; i++) in_beats[i] = '1;
    for (int i = 0; i < OUT_BEATS_MAX; i++) out_beats[i] = '1;
    for (int i = 0; i < 16; i++) case_cfg[i] = '1;
    for (int i = 0; i < JOBS_MAX; i++) begin
      job_first_in[i] = '1;
      job_first_out[i] = '1;
      job_flags[i] = '1;
    end
    job_first_out[JOBS_MAX] = '1;
    for (int i = 0; i < 2 * CHECKS_MAX; i++) reg_checks[i] = '1;
    for (int i = 0; i < FIELD_WORDS * FIELDS_MAX; i++) field_ends[i] = '1;

    $readmemh({dir, "/cfg.hex"}, case_cfg);
    in_count    = int'(case_cfg[0]);
    out_count   = int'(case_cfg[1]);
    job_count   = int'(case_cfg[2]);
    check_count = int'(case_cfg[8]);
    field_count = int'(case_cfg[10]);
    if (case_cfg[15] != 32'd0 || case_cfg[11] != 32'd0)
      fail($sformatf("case %s: cfg.hex does not hold 16 words with words 11 to 15 zero", name));
    if (in_count < 1 || in_count > IN_BEATS_MAX || out_count < 1 || out_count > OUT_BEATS_MAX ||
        job_count < 1 || job_count > JOBS_MAX || check_count > CHECKS_MAX || field_count > FIELDS_MAX)
      fail($sformatf("case %s: sizes out of the bench's range (in %0d, out %0d, jobs %0d, checks %0d, fields %0d)",
                     name, in_count, out_count, job_count, check_count, field_count));

    $readmemh({dir, "/in.hex"}, in_beats);
    $readmemh({dir, "/out.hex"}, out_beats);
    $readmemh({dir, "/job_in.hex"}, job_first_in);
    $readmemh({dir, "/job_out.hex"}, job_first_out);
    $readmemh({dir, "/job_flags.hex"}, job_flags);
    if (check_count > 0) $readmemh({dir, "/regs.hex"}, reg_checks);
    if (field_count > 0) $readmemh({dir, "/fields.hex"}, field_ends);

    // Line counts against cfg.hex
    if (in_beats[in_count - 1][143:141] != 3'd0 ||
        (in_count < IN_BEATS_MAX && in_beats[in_count][143:141] != 3'b111))
      fail($sformatf("case %s: in.hex does not hold exactly %0d beats", name, in_count));
    if (out_beats[out_count - 1][79:73] != 7'd0 ||
        (out_count < OUT_BEATS_MAX && out_beats[out_count][79:73] != 7'h7F))
      fail($sformatf("case %s: out.hex does not hold exactly %0d beats", name, out_count));
    for (int i = 0; i < in_count; i++)
      if (in_beats[i][143:141] != 3'd0) fail($sformatf("case %s: in.hex line %0d has bits above 140 set", name, i));
    for (int i = 0; i < out_count; i++)
      if (out_beats[i][79:73] != 7'd0) fail($sformatf("case %s: out.hex line %0d has bits above 72 set", name, i));
    if (job_first_out[job_count] != 32'(out_count))
      fail($sformatf("case %s: job_out.hex does not end with the output total", name));
    for (int j = 0; j < job_count; j++) begin
      if (job_first_in[j] >= 32'(in_count) || in_beats[job_first_in[j]][BIT_TILE_START] != 1'b1)
        fail($sformatf("case %s: job %0d does not start with a tile_start beat", name, j));
      if (job_first_out[j] >= 32'(out_count) || job_flags[j][31:16] != 16'd0)
        fail($sformatf("case %s: job %0d has a bad job_out or job_flags line", name, j));
    end
    if (check_count > 0 && reg_checks[2 * check_count - 1] == 32'hFFFF_FFFF && reg_checks[2 * check_count - 2] == 32'hFFFF_FFFF)
      fail($sformatf("case %s: regs.hex holds fewer than %0d checks", name, check_count));
    if ((field_count < FIELDS_MAX && field_ends[FIELD_WORDS * field_count] != 32'hFFFF_FFFF) ||
        (field_count > 0 && field_ends[FIELD_WORDS * field_count - 1] == 32'hFFFF_FFFF))
      fail($sformatf("case %s: fields.hex does not hold exactly %0d field ends", name, field_count));
    for (int n = 0; n < field_count; n++) begin
      if (field_ends[FIELD_WORDS * n] >= 32'(job_count) || !job_flags[field_ends[FIELD_WORDS * n]][5] ||
          (n > 0 && field_ends[FIELD_WORDS * n] <= field_ends[FIELD_WORDS * (n - 1)]))
        fail($sformatf("case %s: field end %0d is not at a later job with tile_last", name, n));
    end
    $display("case %s: %0d input beats, %0d output beats, %0d jobs, %0d register checks, %0d field ends",
             name, in_count, out_count, job_count, check_count, field_count);
  endtask

  function automatic int job_blocks(input int job);
    return 4 * int'(job_flags[job][13:8]);
  endfunction

  // ==========================================================================
  // Fabric stream source
  // ==========================================================================

  int          source_index        = 0;
  int          source_end          = 0;
  bit          source_on           = 1'b0;
  int          source_gap_percent  = 0;
  bit          source_long_gaps    = 1'b0;
  int          source_pause        = 0;
  bit          source_hold_field   = 1'b0;
  logic [31:0] source_rng          = 32'h1357_9BDF;
  longint      first_in_cycle      = -1;
  longint      last_in_cycle       = -1;
  longint      progress_cycle      = 0;

  int          inject_beat   [INJECT_MAX];
  int          inject_kind   [INJECT_MAX];
  int          inject_parity [INJECT_MAX];
  longint      inject_cycle  [INJECT_MAX];
  int          inject_count  = 0;

  function automatic logic [143:0] source_word(input int index);
    logic [143:0] word;
    word = in_beats[index];
    for (int k = 0; k < inject_count; k++) begin
      if (inject_beat[k] == index) begin
        case (inject_kind[k])
          ERROR_BUFFER:      word[133:132] = word[133:132] ^ 2'b01;
          ERROR_LINE_START:  word[BIT_LINE_START] = 1'b0;
          ERROR_TILE_START:  word[BIT_TILE_START] = 1'b1;
          ERROR_TLAST_SET:   word[BIT_TLAST] = 1'b1;
          ERROR_TLAST_CLEAR: word[BIT_TLAST] = 1'b0;
          ERROR_TDEST:       word[139:136] = word[139:136] ^ 4'h5;
          default:           ;
        endcase
      end
    end
    return word;
  endfunction

  function automatic bit source_aligned(input int index);
    for (int k = 0; k < inject_count; k++)
      if (inject_beat[k] == index && inject_parity[k] >= 0 && int'((core_cycle + 1) % 2) != inject_parity[k])
        return 1'b0;
    return 1'b1;
  endfunction

  // Idle cycles carry junk on the data lines, so that a beat taken without
  // tvalid shows up in the output.
  function automatic void source_present();
    logic [143:0] word;
    bit           gap;
    source_rng = xorshift(source_rng);
    gap = 1'b0;
    if (source_pause > 0) begin
      source_pause--;
      gap = 1'b1;
    end else if (source_long_gaps && source_rng[31:22] == 10'd0) begin
      source_pause = 20 + int'(source_rng[8:0]);
      gap = 1'b1;
    end else if (source_gap_percent > 0 && int'(source_rng[15:0] % 100) < source_gap_percent) begin
      gap = 1'b1;
    end
    if (!source_on || source_index >= source_end || gap ||
        (source_hold_field && in_beats[source_index][BIT_TILE_START] && in_beats[source_index][BIT_FIELD_START]) ||
        !source_aligned(source_index)) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata  = {source_rng, ~source_rng, source_rng ^ 32'hA5A5_5A5A, source_rng};
      s_axis_tuser  = source_rng[23:16];
      s_axis_tdest  = source_rng[27:24];
      s_axis_tlast  = source_rng[28];
      return;
    end
    word = source_word(source_index);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = word[127:0];
    s_axis_tuser  = word[135:128];
    s_axis_tdest  = word[139:136];
    s_axis_tlast  = word[140];
  endfunction

  initial begin : source
    bit accepted;
    forever begin
      @(posedge core_clk);
      accepted = (s_axis_tvalid == 1'b1) && (s_axis_tready === 1'b1);
      if (accepted) begin
        if (first_in_cycle < 0) first_in_cycle = core_cycle;
        last_in_cycle = core_cycle;
        progress_cycle = core_cycle;
        for (int k = 0; k < inject_count; k++)
          if (inject_beat[k] == source_index) inject_cycle[k] = core_cycle;
        source_index++;
      end
      @(negedge core_clk);
      if (!s_axis_tvalid || accepted) source_present();
    end
  end

  // ==========================================================================
  // Encoder stream sink
  // ==========================================================================

  int          expect_index       = 0;
  int          expect_end         = 0;
  int          restart_first      = -1;
  int          restart_last       = -1;
  bit          sink_on            = 1'b0;
  bit          sink_hold_check    = 1'b1;
  int          sink_stall_percent = 0;
  bit          sink_long_stalls   = 1'b0;
  int          sink_pause         = 0;
  int          sink_align_base    = -1;
  logic [31:0] sink_rng           = 32'h2468_ACE1;
  longint      first_out_cycle    = -1;
  longint      last_out_cycle     = -1;
  int          out_taken          = 0;
  int          block_position     = 0;
  int          out_job            = 0;
  bit          idle_report        = 1'b0;
  longint      idle_cycles       [JOBS_MAX];
  longint      idle_longest      [JOBS_MAX];
  int          idle_longest_beat [JOBS_MAX];
  bit          hold_pending       = 1'b0;
  logic [72:0] hold_beat          = '0;

  // Blocks of the last block row are 192 beats long
  function automatic int job_block(input int job, input int offset);
    int full;
    full = 4 * (int'(job_flags[job][13:8]) - 1) * 256;
    return offset < full ? offset / 256 : 4 * (int'(job_flags[job][13:8]) - 1) + (offset - full) / 192;
  endfunction

  function automatic string job_position(input int index);
    for (int j = 0; j < job_count; j++)
      if (index >= int'(job_first_out[j]) && index < int'(job_first_out[j + 1]))
        return $sformatf("job %0d, block %0d, beat %0d of the job", j, job_block(j, index - int'(job_first_out[j])),
                         index - int'(job_first_out[j]));
    return "no job";
  endfunction

  function automatic logic [72:0] output_beat();
    return {m_axis_tlast, m_axis_tdest, m_axis_tuser, m_axis_tdata};
  endfunction

  task automatic take_output();
    logic [79:0] expected;
    logic [72:0] got;
    string       where;
    got = output_beat();
    if (expect_index >= expect_end) begin
      mismatches++;
      $display("MISMATCH output beat %0d: beyond the %0d expected beats (tdata 0x%016h tuser 0x%01h)",
               expect_index, expect_end, got[63:0], got[67:64]);
      fail($sformatf("output beat %0d was not expected", expect_index));
    end
    expected = out_beats[expect_index];
    if (expect_index >= restart_first && expect_index <= restart_last) expected[67] = 1'b1;
    where = $sformatf("MISMATCH output beat %0d (%s)", expect_index, job_position(expect_index));
    if (got[63:0] !== expected[63:0])
      $display("%s: tdata expected 0x%016h got 0x%016h", where, expected[63:0], got[63:0]);
    if (got[67:64] !== expected[67:64])
      $display("%s: tuser expected 0x%01h got 0x%01h", where, expected[67:64], got[67:64]);
    if (got[71:68] !== expected[71:68])
      $display("%s: tdest expected 0x%01h got 0x%01h", where, expected[71:68], got[71:68]);
    if (got[72] !== expected[72])
      $display("%s: tlast expected %0d got %0d", where, expected[72], got[72]);
    if (got !== expected[72:0]) begin
      mismatches++;
      if (mismatches >= MISMATCH_MAX)
        fail($sformatf("%0d output mismatches, the first ones listed above", mismatches));
    end
    while (out_job + 1 < job_count && expect_index >= int'(job_first_out[out_job + 1])) out_job++;
    if (last_out_cycle >= 0 && core_cycle - last_out_cycle > 1) begin
      idle_cycles[out_job] += core_cycle - last_out_cycle - 1;
      if (idle_report && core_cycle - last_out_cycle > 16)
        $display("output idle %0d cycles before output beat %0d (%s) at core edge %0d", core_cycle - last_out_cycle - 1,
                 expect_index, job_position(expect_index), core_cycle);
      if (core_cycle - last_out_cycle - 1 > idle_longest[out_job]) begin
        idle_longest[out_job] = core_cycle - last_out_cycle - 1;
        idle_longest_beat[out_job] = expect_index;
      end
    end
    if (first_out_cycle < 0) first_out_cycle = core_cycle;
    last_out_cycle = core_cycle;
    progress_cycle = core_cycle;
    out_taken++;
    block_position = got[72] ? 0 : block_position + 1;
    expect_index++;
  endtask

  // The last beat of a job with tile_last raises FIELD_DONE. With alignment
  // on, that beat is taken only on a core edge of the chosen parity, which
  // places the event on a known phase of axil_clk.
  function automatic int field_done_parity(input int index);
    for (int j = 0; j < job_count; j++)
      if (job_flags[j][5] && int'(job_first_out[j + 1]) - 1 == index)
        return (sink_align_base + j) % 2;
    return -1;
  endfunction

  function automatic logic sink_ready();
    int parity;
    sink_rng = xorshift(sink_rng);
    if (sink_pause > 0) begin
      sink_pause--;
      return 1'b0;
    end
    if (sink_long_stalls && sink_rng[31:22] == 10'd0) begin
      sink_pause = 50 + int'(sink_rng[8:0]);
      return 1'b0;
    end
    if (sink_stall_percent > 0 && int'(sink_rng[15:0] % 100) < sink_stall_percent) return 1'b0;
    if (sink_align_base >= 0) begin
      parity = field_done_parity(expect_index);
      if (parity >= 0) return int'((core_cycle + 1) % 2) == parity;
    end
    return 1'b1;
  endfunction

  initial begin : sink
    forever begin
      @(posedge core_clk);
      if (sink_on) begin
        if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) fail("m_axis_tvalid is unknown after reset");
        if (hold_pending && sink_hold_check && (m_axis_tvalid !== 1'b1 || output_beat() !== hold_beat))
          fail($sformatf("m_axis beat %0d changed or lost tvalid before it was taken", expect_index));
        hold_pending = (m_axis_tvalid === 1'b1) && !m_axis_tready;
        hold_beat = output_beat();
        if (m_axis_tvalid === 1'b1 && m_axis_tready) take_output();
      end
      @(negedge core_clk);
      m_axis_tready = sink_ready();
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  bit     edge_check_on   = 1'b0;
  bit     axil_monitor_on = 1'b0;
  bit     progress_watch  = 1'b0;
  longint cycle_limit     = 200000;

  always @(s_axis_tready or m_axis_tvalid or m_axis_tdata or m_axis_tlast or m_axis_tuser or m_axis_tdest)
    if (edge_check_on && $realtime != core_edge_time)
      fail($sformatf("a core-domain output changed at %0.3f ns, away from a core_clk rising edge", $realtime));

  always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_bresp or s_axil_arready or
           s_axil_rvalid or s_axil_rdata or s_axil_rresp or irq)
    if (edge_check_on && $realtime != axil_edge_time)
      fail($sformatf("an AXI4-Lite output or irq changed at %0.3f ns, away from an axil_clk rising edge", $realtime));

  // AXI4-Lite responses only to requests, held until taken, always OKAY
  int          ar_total = 0;
  int          aw_total = 0;
  int          w_total  = 0;
  int          r_total  = 0;
  int          b_total  = 0;
  bit          r_waiting = 1'b0;
  bit          b_waiting = 1'b0;
  logic [31:0] r_waiting_data = '0;

  always @(posedge axil_clk) begin
    if (axil_monitor_on) begin
      if (s_axil_rvalid === 1'b1 && r_total >= ar_total) fail("s_axil_rvalid with no read outstanding");
      if (s_axil_bvalid === 1'b1 && (b_total >= aw_total || b_total >= w_total))
        fail("s_axil_bvalid before both write address and write data were taken");
      if (s_axil_rvalid === 1'b1 && s_axil_rresp !== 2'b00) fail("s_axil_rresp is not OKAY");
      if (s_axil_bvalid === 1'b1 && s_axil_bresp !== 2'b00) fail("s_axil_bresp is not OKAY");
      if (r_waiting && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== r_waiting_data))
        fail("the read response changed before s_axil_rready took it");
      if (b_waiting && s_axil_bvalid !== 1'b1) fail("s_axil_bvalid fell before s_axil_bready took it");
      if (s_axil_arvalid && s_axil_arready === 1'b1) ar_total++;
      if (s_axil_awvalid && s_axil_awready === 1'b1) aw_total++;
      if (s_axil_wvalid && s_axil_wready === 1'b1) w_total++;
      if (s_axil_rvalid === 1'b1 && s_axil_rready) r_total++;
      if (s_axil_bvalid === 1'b1 && s_axil_bready) b_total++;
      r_waiting = s_axil_rvalid === 1'b1 && !s_axil_rready;
      r_waiting_data = s_axil_rdata;
      b_waiting = s_axil_bvalid === 1'b1 && !s_axil_bready;
    end
  end

  task automatic axil_monitor_restart();
    ar_total = 0;
    aw_total = 0;
    w_total = 0;
    r_total = 0;
    b_total = 0;
    r_waiting = 1'b0;
    b_waiting = 1'b0;
    axil_monitor_on = 1'b1;
  endtask

  initial begin : watchdog
    forever begin
      @(posedge core_clk);
      if (core_cycle > cycle_limit)
        fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, cycle_limit));
      if (progress_watch && core_cycle - progress_cycle > 20000)
        fail($sformatf("watchdog: no stream transfer for 20000 core cycles (input beat %0d of %0d, output beat %0d of %0d)",
                       source_index, source_end, expect_index, expect_end));
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Requests are driven at the core_clk falling edge in the first half of an
  // axil_clk cycle, half a core cycle away from any sampling edge.
  longint ar_edge = 0;
  longint aw_edge = 0;
  longint w_edge  = 0;
  longint r_edge  = 0;
  longint b_edge  = 0;

  task automatic axil_sync();
    @(negedge core_clk);
    while (axil_clk !== 1'b1) @(negedge core_clk);
  endtask

  task automatic axil_idle();
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_rready  = 1'b0;
    s_axil_bready  = 1'b0;
  endtask

  // One read, one write or both at once, each channel after its own delay in
  // axil_clk cycles. Returns completed = 0 when axil_rst_n fell meanwhile.
  task automatic axil_access(input  bit          do_read,
                             input  logic [11:0] read_addr,
                             output logic [31:0] read_data,
                             input  bit          do_write,
                             input  logic [11:0] write_addr,
                             input  logic [31:0] write_data,
                             input  logic [3:0]  write_strb,
                             input  int          ar_delay,
                             input  int          aw_delay,
                             input  int          w_delay,
                             input  int          r_delay,
                             input  int          b_delay,
                             output bit          completed);
    bit          ar_done;
    bit          aw_done;
    bit          w_done;
    bit          r_done;
    bit          b_done;
    bit          r_seen;
    bit          b_seen;
    longint      both_edge;
    logic [31:0] r_held;
    ar_done = !do_read;
    r_done  = !do_read;
    aw_done = !do_write;
    w_done  = !do_write;
    b_done  = !do_write;
    r_seen  = 1'b0;
    b_seen  = 1'b0;
    both_edge = 0;
    r_held = '0;
    read_data = '0;
    completed = 1'b0;
    for (int step = 0; !(r_done && b_done); step++) begin
      if (step > 100) fail($sformatf("AXI4-Lite access (read 0x%03h, write 0x%03h) unanswered after 100 axil_clk cycles",
                                     read_addr, write_addr));
      s_axil_araddr  = read_addr;
      s_axil_arvalid = !ar_done && step >= ar_delay;
      s_axil_awaddr  = write_addr;
      s_axil_awvalid = !aw_done && step >= aw_delay;
      s_axil_wdata   = write_data;
      s_axil_wstrb   = write_strb;
      s_axil_wvalid  = !w_done && step >= w_delay;
      s_axil_rready  = !r_done && step >= r_delay;
      s_axil_bready  = !b_done && step >= b_delay;

      @(posedge axil_clk);
      if (axil_rst_n !== 1'b1) begin
        @(negedge core_clk);
        axil_idle();
        return;
      end

      // Readies stay low from their handshake until the response is taken
      if (ar_done && !r_done && s_axil_arready !== 1'b0)
        fail($sformatf("s_axil_arready high before the read data of 0x%03h was taken", read_addr));
      if (aw_done && !b_done && s_axil_awready !== 1'b0)
        fail($sformatf("s_axil_awready high before the write response of 0x%03h was taken", write_addr));
      if (w_done && !b_done && s_axil_wready !== 1'b0)
        fail($sformatf("s_axil_wready high before the write response of 0x%03h was taken", write_addr));

      // Read data in the cycle after the address
      if (ar_done && !r_done) begin
        if (!r_seen) begin
          if (s_axil_rvalid !== 1'b1)
            fail($sformatf("no s_axil_rvalid in the cycle after the read address 0x%03h was taken", read_addr));
          r_seen = 1'b1;
          r_held = s_axil_rdata;
        end else if (s_axil_rdata !== r_held) begin
          fail($sformatf("s_axil_rdata of 0x%03h changed while waiting for s_axil_rready", read_addr));
        end
        if (s_axil_rready) begin
          r_done = 1'b1;
          r_edge = axil_cycle;
          read_data = s_axil_rdata;
        end
      end

      // Write response at most two cycles after both halves were taken
      if (aw_done && w_done && !b_done) begin
        if (s_axil_bvalid === 1'b1) begin
          b_seen = 1'b1;
          if (s_axil_bready) begin
            b_done = 1'b1;
            b_edge = axil_cycle;
          end
        end else if (!b_seen && axil_cycle - both_edge >= 2) begin
          fail($sformatf("no s_axil_bvalid within two cycles of the write to 0x%03h", write_addr));
        end
      end

      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        ar_done = 1'b1;
        ar_edge = axil_cycle;
      end
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        aw_done = 1'b1;
        aw_edge = axil_cycle;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        w_done = 1'b1;
        w_edge = axil_cycle;
      end
      if (do_write && aw_done && w_done && both_edge == 0) both_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
      @(negedge core_clk);
    end
    axil_idle();
    completed = 1'b1;
  endtask

  // Accesses run in a process of their own. The simulator copies a task into
  // every place that calls it, so the access itself has one caller.
  bit          request_pending   = 1'b0;
  bit          request_sync      = 1'b1;
  bit          request_read      = 1'b0;
  bit          request_write     = 1'b0;
  logic [11:0] request_read_addr  = '0;
  logic [11:0] request_write_addr = '0;
  logic [31:0] request_data      = '0;
  logic [3:0]  request_strb      = '0;
  int          request_delay [5] = '{0, 0, 0, 0, 0};
  logic [31:0] request_result    = '0;
  bit          request_completed = 1'b0;
  int          access_count      = 0;

  initial begin : axil_master
    forever begin
      wait (request_pending);
      if (request_sync) axil_sync();
      axil_access(request_read, request_read_addr, request_result, request_write, request_write_addr,
                  request_data, request_strb, request_delay[0], request_delay[1], request_delay[2],
                  request_delay[3], request_delay[4], request_completed);
      if (request_completed) access_count++;
      request_pending = 1'b0;
    end
  end

  // Delays in axil_clk cycles: read address, write address, write data,
  // read ready, write response ready
  task automatic axil_request(input bit do_read, input logic [11:0] read_addr, output logic [31:0] read_data,
                              input bit do_write, input logic [11:0] write_addr, input logic [31:0] write_data,
                              input logic [3:0] write_strb, input int ar_delay, input int aw_delay,
                              input int w_delay, input int r_delay, input int b_delay, input bit sync,
                              output bit completed);
    request_read       = do_read;
    request_read_addr  = read_addr;
    request_write      = do_write;
    request_write_addr = write_addr;
    request_data       = write_data;
    request_strb       = write_strb;
    request_delay      = '{ar_delay, aw_delay, w_delay, r_delay, b_delay};
    request_sync       = sync;
    request_pending    = 1'b1;
    wait (!request_pending);
    read_data = request_result;
    completed = request_completed;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit completed;
    axil_request(1'b1, addr, data, 1'b0, 12'h000, 32'h0, 4'h0, 0, 0, 0, 0, 0, 1'b1, completed);
    if (!completed) fail($sformatf("read of 0x%03h lost to a register reset", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    bit          completed;
    logic [31:0] unused;
    axil_request(1'b0, 12'h000, unused, 1'b1, addr, data, strb, 0, 0, 0, 0, 0, 1'b1, completed);
    if (!completed) fail($sformatf("write of 0x%03h lost to a register reset", addr));
  endtask

  int register_errors = 0;

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== expected) begin
      register_errors++;
      $display("MISMATCH register 0x%03h (%s): expected 0x%08h got 0x%08h", addr, what, expected, got);
      if (register_errors >= MISMATCH_MAX) fail($sformatf("%0d register mismatches, the first ones listed above", register_errors));
    end
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  longint core_release_cycle = 0;
  longint axil_release_cycle = 0;

  // Both resets are asserted from time zero. Outputs are judged from core
  // edge 9 on, after E4 of both domains.
  task automatic power_on(input bit opposite_phase = 1'b0);
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    for (int i = 0; i < 8; i++) begin
      @(posedge core_clk);
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail("s_axis_tready or m_axis_tvalid not low while the core is in reset");
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
          s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0 || irq !== 1'b0)
        fail("AXI4-Lite readies, responses or irq not low while the register logic is in reset");
    end
    if (opposite_phase) begin
      @(negedge core_clk);
      while (axil_clk !== 1'b0) @(negedge core_clk);
    end else begin
      axil_sync();
    end
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    axil_release_cycle = axil_cycle;
    edge_check_on = 1'b1;
    sink_on = 1'b1;
    while (axil_cycle < axil_release_cycle + 5) @(posedge axil_clk);
    axil_monitor_restart();
  endtask

  task automatic configure_case();
    reg_write(ADDR_FIELD_ROWS, case_cfg[3]);
    reg_write(ADDR_CTRL, case_cfg[4]);
    reg_write(ADDR_CAD_STILL, case_cfg[5]);
    reg_write(ADDR_CAD_COMB, case_cfg[6]);
    reg_write(ADDR_CAD_LOCK, case_cfg[7]);
    reg_expect(ADDR_FIELD_ROWS, case_cfg[3] & reg_mask(ADDR_FIELD_ROWS), "FIELD_ROWS as configured");
    reg_expect(ADDR_CTRL, case_cfg[4] & reg_mask(ADDR_CTRL), "CTRL as configured");
    reg_expect(ADDR_CAD_STILL, case_cfg[5], "CAD_STILL as configured");
    reg_expect(ADDR_CAD_COMB, case_cfg[6], "CAD_COMB as configured");
    reg_expect(ADDR_CAD_LOCK, case_cfg[7] & reg_mask(ADDR_CAD_LOCK), "CAD_LOCK as configured");
  endtask

  // Set up at a rising edge, so that the source sees it at the next falling
  // edge whatever the order of processes.
  task automatic stream_begin(input int first_out);
    @(posedge core_clk);
    source_index   = 0;
    source_end     = in_count;
    expect_index   = first_out;
    expect_end     = out_count;
    cycle_limit    = core_cycle + 4 * longint'(in_count + out_count) + 100000;
    progress_cycle = core_cycle;
    progress_watch = 1'b1;
    source_on      = 1'b1;
  endtask

  // The sink keeps taking beats for a while after the last expected one, so
  // that an extra beat fails the run.
  task automatic stream_finish();
    while (expect_index < expect_end) @(posedge core_clk);
    repeat (600) @(posedge core_clk);
    progress_watch = 1'b0;
    if (source_index != source_end)
      fail($sformatf("only %0d of %0d input beats were accepted", source_index, source_end));
    if (mismatches > 0) fail($sformatf("%0d output mismatches, listed above", mismatches));
  endtask

  // Register checks of the case, with the overrides of the run
  bit          skip_cadence_state  = 1'b0;
  bit          skip_irq_status     = 1'b0;
  logic [31:0] irq_status_extra    = '0;
  longint      block_count_expect  = -1;
  longint      error_count_expect  = -1;
  longint      irq_enable_expect   = -1;

  task automatic check_case_registers();
    logic [11:0] addr;
    logic [31:0] expected;
    for (int k = 0; k < check_count; k++) begin
      addr = reg_checks[2 * k][11:0];
      expected = reg_checks[2 * k + 1];
      if (skip_cadence_state && addr >= ADDR_CH_STATUS && addr < ADDR_BLOCK_COUNT) continue;
      if (skip_irq_status && addr == ADDR_IRQ_STATUS) continue;
      if (addr == ADDR_IRQ_STATUS) expected = expected | irq_status_extra;
      if (addr == ADDR_BLOCK_COUNT && block_count_expect >= 0) expected = 32'(block_count_expect);
      if (addr == ADDR_ERROR_COUNT && error_count_expect >= 0) expected = 32'(error_count_expect);
      if (addr == ADDR_IRQ_ENABLE && irq_enable_expect >= 0) expected = 32'(irq_enable_expect);
      reg_expect(addr, expected, "value of the model after the last beat");
    end
    if (register_errors > 0) fail($sformatf("%0d register mismatches, listed above", register_errors));
  endtask

  // Field ends: status registers after each field's cadence update
  int field_next = 0;

  function automatic int field_job(input int n);
    return int'(field_ends[FIELD_WORDS * n]);
  endfunction

  function automatic bit field_ended(input int n);
    return n < field_count && expect_index >= int'(job_first_out[field_job(n) + 1]);
  endfunction

  // The registers are read some cycles after the field's last beat, which the
  // update has to have reached. The reads must be over before the next field
  // end can start to change them, which is after its last block starts.
  task automatic check_field_end(input int n);
    logic [11:0] status_addr;
    string       what;
    int          job;
    job = field_job(n);
    status_addr = ADDR_CH_STATUS + 12'(4 * int'(job_flags[job][3:0]));
    what = $sformatf("after the field that job %0d ends", job);
    repeat (8) @(posedge axil_clk);
    reg_expect(ADDR_LAST_FIELD, field_ends[FIELD_WORDS * n + 1], what);
    reg_expect(ADDR_LAST_SAME, field_ends[FIELD_WORDS * n + 2], what);
    reg_expect(ADDR_LAST_COMB_PREV, field_ends[FIELD_WORDS * n + 3], what);
    reg_expect(ADDR_LAST_COMB_NEXT, field_ends[FIELD_WORDS * n + 4], what);
    reg_expect(status_addr, field_ends[FIELD_WORDS * n + 5], what);
    if (n + 1 < field_count && expect_index >= int'(job_first_out[field_job(n + 1) + 1]) - 192)
      fail($sformatf("bench: the registers of field end %0d were read after the next field's last block started", n));
    if (register_errors > 0) fail($sformatf("%0d register mismatches at a field end, listed above", register_errors));
  endtask

  task automatic print_figures(input bit per_block);
    real per_block_cycles;
    if (out_taken > 0 && first_in_cycle >= 0)
      $display("FIGURE cycles %0d", last_out_cycle - first_in_cycle + 1);
    if (per_block) begin
      per_block_cycles = 256.0 * real'(last_out_cycle - first_out_cycle + 1) / real'(out_taken);
      $display("FIGURE cycles_per_block %0.2f", per_block_cycles);
      for (int j = 0; j < job_count; j++)
        if (idle_cycles[j] > 0)
          $display("output idle in job %0d: %0d cycles, longest %0d cycles before output beat %0d (%s)", j, idle_cycles[j],
                   idle_longest[j], idle_longest_beat[j], job_position(idle_longest_beat[j]));
      if (per_block_cycles > 256.0)
        fail($sformatf("cycles_per_block %0.2f is over the limit of 256 (%0d beats in %0d cycles)",
                       per_block_cycles, out_taken, last_out_cycle - first_out_cycle + 1));
    end
  endtask

  // ==========================================================================
  // Marker errors
  // ==========================================================================

  // The next beat at or after a position that fits an error kind. Every
  // error stays inside one job, on beats with no other injected change.
  function automatic int error_site(input int kind, input int from);
    for (int i = from; i + 3 < in_count; i++) begin
      logic [143:0] here;
      logic [143:0] after;
      here  = in_beats[i];
      after = in_beats[i + 1];
      if (here[BIT_TILE_START] || after[BIT_TILE_START] || in_beats[i + 2][BIT_TILE_START]) continue;
      case (kind)
        ERROR_BUFFER:      if (!here[BIT_LINE_START] && !here[BIT_TLAST]) return i;
        ERROR_LINE_START:  if (here[BIT_LINE_START] && !here[BIT_TLAST]) return i;
        ERROR_TILE_START:  if (!here[BIT_LINE_START] && !here[BIT_TLAST]) return i;
        ERROR_TLAST_SET:   if (!here[BIT_TLAST] && !here[BIT_LINE_START]) return i;
        ERROR_TLAST_CLEAR: if (here[BIT_TLAST]) return i;
        ERROR_TDEST:       if (!here[BIT_TLAST] && !after[BIT_TLAST] && !after[BIT_LINE_START]) return i;
        default:           ;
      endcase
    end
    return -1;
  endfunction

  task automatic add_error(input int kind, input int from, input int parity);
    int site;
    site = error_site(kind, from);
    if (site < 0 || inject_count + 2 > INJECT_MAX) fail($sformatf("no beat for marker error kind %0d after beat %0d", kind, from));
    inject_beat[inject_count] = site;
    inject_kind[inject_count] = kind;
    inject_parity[inject_count] = parity;
    inject_cycle[inject_count] = -1;
    inject_count++;
    // A changed tdest covers two beats, so that the count is the same whether
    // the check compares with the job's first beat or with the beat before.
    if (kind == ERROR_TDEST) begin
      inject_beat[inject_count] = site + 1;
      inject_kind[inject_count] = kind;
      inject_parity[inject_count] = -1;
      inject_cycle[inject_count] = -1;
      inject_count++;
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Whole case at full rate or with random gaps and stalls
  task automatic run_case(input string name, input int gap_percent, input int stall_percent,
                          input bit per_block, input bit watch_cadence);
    logic [31:0] status;
    bit          cadence_seen;
    load_case(name);
    power_on();
    configure_case();
    source_gap_percent = gap_percent;
    source_long_gaps   = gap_percent > 0;
    sink_stall_percent = stall_percent;
    sink_long_stalls   = stall_percent > 0;
    stream_begin(0);
    cadence_seen = 1'b0;
    field_next = 0;
    while (expect_index < expect_end) begin
      if (field_ended(field_next)) begin
        check_field_end(field_next);
        field_next++;
      end else if (watch_cadence) begin
        reg_read(ADDR_IRQ_STATUS, status);
        if (status[IRQ_CADENCE_CHANGE]) cadence_seen = 1'b1;
        if (irq !== 1'b0) fail("irq high with IRQ_ENABLE = 0");
        repeat (16) @(posedge axil_clk);
      end else begin
        @(posedge core_clk);
      end
    end
    stream_finish();
    while (field_next < field_count) begin
      check_field_end(field_next);
      field_next++;
    end
    $display("case %s: registers checked at %0d field ends", name, field_count);
    check_case_registers();
    if (watch_cadence) begin
      reg_read(ADDR_IRQ_STATUS, status);
      if (status[IRQ_CADENCE_CHANGE]) cadence_seen = 1'b1;
      if (!cadence_seen) fail($sformatf("case %s: CADENCE_CHANGE never seen in IRQ_STATUS", name));
      $display("CADENCE_CHANGE seen in IRQ_STATUS");
    end
    print_figures(per_block);
    $display("run %s: %0d output beats compared, %0d input beats", test_name, out_taken, source_index);
  endtask

  // --------------------------------------------------------------------------
  // Core reset in mid-traffic
  // --------------------------------------------------------------------------

  task automatic run_reset_core();
    longint assert_cycle;
    longint release_cycle;
    int     resync_job;
    int     resume_index;
    int     discarded;
    int     blocks_after;

    load_case("reset");
    if (case_cfg[9][0] != 1'b1) fail("case reset is not marked as independent of cadence history");
    if (job_count < 3) fail("case reset has fewer than three jobs");
    power_on();
    configure_case();
    stream_begin(0);

    // Reset point in mid output block and mid input phase, after the first job
    forever begin
      @(negedge core_clk);
      if (expect_index >= int'(job_first_out[1]) && block_position >= 16 && block_position <= 160 &&
          source_index > 0 && source_index < in_count && last_in_cycle == core_cycle &&
          !in_beats[source_index - 1][BIT_TLAST] && !in_beats[source_index][BIT_TILE_START] &&
          m_axis_tvalid === 1'b1)
        break;
      if (expect_index >= int'(job_first_out[job_count - 1]))
        fail("no point in mid output block and mid input phase found for the core reset");
    end
    core_rst_n = 1'b0;
    assert_cycle = core_cycle;
    release_cycle = -1;
    sink_hold_check = 1'b0;
    $display("core reset asserted after core edge %0d, at output beat %0d and input beat %0d",
             assert_cycle, expect_index, source_index);

    fork
      begin : edges
        forever begin
          @(posedge core_clk);
          if (core_cycle == assert_cycle + 4) begin
            resume_index = source_index;
            resync_job = -1;
            for (int j = 0; j < job_count; j++)
              if (resync_job < 0 && int'(job_first_in[j]) >= resume_index && job_flags[j][4]) resync_job = j;
            if (resync_job < 0) fail("case reset has no field_start job after the reset point");
          end
          if (core_cycle >= assert_cycle + 4 && (release_cycle < 0 || core_cycle <= release_cycle + 4)) begin
            if (s_axis_tready !== 1'b0)
              fail($sformatf("s_axis_tready high at core edge %0d, between E4 after core reset assertion and E4 after release",
                             core_cycle));
            if (m_axis_tvalid !== 1'b0)
              fail($sformatf("m_axis_tvalid high at core edge %0d while the core is in reset", core_cycle));
          end
          if (release_cycle >= 0 && core_cycle == release_cycle + 4 && source_index != resume_index)
            fail($sformatf("input beats accepted while the core was in reset (beat %0d, frozen at %0d)",
                           source_index, resume_index));

          // Ready rises at E4 with the loader empty, so the held beat goes at E5
          if (release_cycle >= 0 && core_cycle == release_cycle + 5) begin
            if (s_axis_tvalid !== 1'b1) fail("no beat presented across the core reset release");
            if (s_axis_tready !== 1'b1)
              fail("s_axis_tready did not rise at E4 after core reset release, with the loader empty");
            break;
          end
        end
      end
      begin : registers
        while (core_cycle < assert_cycle + 6) @(posedge core_clk);
        @(negedge core_clk);
        expect_index = int'(job_first_out[resync_job]);
        restart_first = expect_index;
        restart_last = expect_index;
        while (!out_beats[restart_last][72]) restart_last++;
        $display("resync at job %0d: output beats %0d on, restart on beats %0d to %0d",
                 resync_job, expect_index, restart_first, restart_last);
        reg_expect(ADDR_LAST_FIELD, 32'h0, "core status in core reset");
        reg_expect(ADDR_LAST_SAME, 32'h0, "core status in core reset");
        reg_expect(ADDR_LAST_COMB_PREV, 32'h0, "core status in core reset");
        reg_expect(ADDR_LAST_COMB_NEXT, 32'h0, "core status in core reset");
        reg_expect(ADDR_CH_STATUS + 12'(4 * int'(job_flags[0][3:0])), 32'h0, "core status in core reset");
        reg_expect(ADDR_BLOCK_COUNT, 32'h0, "core status in core reset");
        reg_expect(ADDR_ERROR_COUNT, 32'h0, "core status in core reset");
        reg_expect(ADDR_FIELD_ROWS, case_cfg[3] & reg_mask(ADDR_FIELD_ROWS), "kept across core reset");
        reg_expect(ADDR_CTRL, case_cfg[4] & reg_mask(ADDR_CTRL), "kept across core reset");
        reg_expect(ADDR_CAD_LOCK, case_cfg[7] & reg_mask(ADDR_CAD_LOCK), "kept across core reset");
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_cycle = core_cycle;
      end
    join
    sink_hold_check = 1'b1;

    // Beats ahead of the resync job are discarded at full rate
    discarded = int'(job_first_in[resync_job]) - resume_index;
    for (int k = 1; k < discarded; k++) begin
      @(posedge core_clk);
      if (s_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b1)
        fail($sformatf("discarded beat %0d of %0d after core reset not accepted at full rate", k, discarded));
    end
    $display("%0d beats ahead of job %0d discarded", discarded, resync_job);

    stream_finish();
    blocks_after = 0;
    for (int j = resync_job; j < job_count; j++) blocks_after += job_blocks(j);
    skip_cadence_state = 1'b1;
    skip_irq_status    = 1'b1;
    block_count_expect = blocks_after;
    error_count_expect = 0;
    check_case_registers();
    print_figures(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Register reset while the stream runs
  // --------------------------------------------------------------------------

  task automatic run_reset_axil();
    logic [31:0] data;
    logic [31:0] unused;
    bit          completed;
    longint      assert_edge;
    longint      release_edge;
    int          irq_wait;

    load_case("workload");
    power_on();
    configure_case();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    stream_begin(0);

    // Register traffic until FIELD_DONE has raised irq
    irq_wait = 0;
    while (irq !== 1'b1) begin
      reg_expect(ADDR_ID, ID_VALUE, "ID during traffic");
      reg_expect(ADDR_CAD_STILL, case_cfg[5], "CAD_STILL during traffic");
      reg_read(ADDR_BLOCK_COUNT, data);
      reg_write(ADDR_CAD_COMB, case_cfg[6]);
      if (++irq_wait > 4000) fail("irq never rose from FIELD_DONE with IRQ_ENABLE = 1");
    end
    if (expect_index >= expect_end - 300 || source_index >= in_count - 300)
      fail("the stream ended before the register reset");

    // Reset lands between a write's address and its data
    fork
      begin
        axil_request(1'b0, 12'h000, unused, 1'b1, ADDR_IRQ_ENABLE, 32'h7, 4'hF, 0, 0, 6, 0, 0, 1'b1, completed);
        if (completed) fail("the write cut by the register reset completed");
      end
      begin
        @(posedge axil_clk);
        while (!(s_axil_awvalid && s_axil_awready === 1'b1)) @(posedge axil_clk);
        @(negedge core_clk);
        axil_rst_n = 1'b0;
        source_hold_field = 1'b1;
        assert_edge = axil_cycle;
      end
    join
    axil_monitor_on = 1'b0;
    $display("register reset asserted after axil edge %0d, at output beat %0d", assert_edge, expect_index);

    // AXI4-Lite port and irq quiet from E4, with requests presented
    while (axil_cycle < assert_edge + 3) @(posedge axil_clk);
    @(negedge core_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = ADDR_ID;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = ADDR_CTRL;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = 32'h0000_0001;
    s_axil_wstrb   = 4'hF;
    s_axil_rready  = 1'b1;
    s_axil_bready  = 1'b1;
    for (int k = 4; k < 24; k++) begin
      @(posedge axil_clk);
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
          s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail($sformatf("AXI4-Lite port active at axil edge E%0d after register reset assertion", k));
      if (irq !== 1'b0) fail($sformatf("irq high at axil edge E%0d after register reset assertion", k));
    end
    @(negedge core_clk);
    axil_idle();

    // Release, then an access presented in the first cycle completes at E5
    axil_sync();
    axil_rst_n = 1'b1;
    release_edge = axil_cycle;
    @(posedge axil_clk);
    @(negedge core_clk);
    axil_request(1'b1, ADDR_ID, data, 1'b1, ADDR_IRQ_ENABLE, 32'h0, 4'hF, 0, 0, 0, 0, 0, 1'b0, completed);
    if (!completed) fail("access after register reset release lost");
    if (ar_edge != release_edge + 5 || aw_edge != release_edge + 5 || w_edge != release_edge + 5)
      fail($sformatf("access presented after register reset release taken at E%0d (read), E%0d (write address), E%0d (write data), not E5",
                     ar_edge - release_edge, aw_edge - release_edge, w_edge - release_edge));
    if (data !== ID_VALUE) fail($sformatf("ID read 0x%08h after register reset", data));
    axil_monitor_restart();

    // Registers back at reset values
    reg_expect(ADDR_CTRL, reg_reset(ADDR_CTRL), "reset value after register reset");
    reg_expect(ADDR_FIELD_ROWS, reg_reset(ADDR_FIELD_ROWS), "reset value after register reset");
    reg_expect(ADDR_CAD_STILL, reg_reset(ADDR_CAD_STILL), "reset value after register reset");
    reg_expect(ADDR_CAD_COMB, reg_reset(ADDR_CAD_COMB), "reset value after register reset");
    reg_expect(ADDR_CAD_LOCK, reg_reset(ADDR_CAD_LOCK), "reset value after register reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "reset value after register reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "reset value after register reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID after register reset");
    if (irq !== 1'b0) fail("irq high after register reset");

    // Configuration again before the next field start
    configure_case();
    @(negedge core_clk);
    source_hold_field = 1'b0;
    stream_finish();
    skip_irq_status = 1'b1;
    check_case_registers();
    print_figures(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Register map and access rules
  // --------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] unused;
    logic [11:0] addr;
    logic [11:0] rw_list [6];
    bit          completed;
    int          kind;
    longint      edge_core;
    longint      edge_axil;

    power_on();
    rw_list = '{ADDR_CTRL, ADDR_FIELD_ROWS, ADDR_CAD_STILL, ADDR_CAD_COMB, ADDR_CAD_LOCK, ADDR_IRQ_ENABLE};

    // Reset values of the whole address space
    for (int word = 0; word < 1024; word++) begin
      addr = 12'(4 * word);
      reg_expect(addr, reg_reset(addr), reg_kind(addr) == KIND_UNMAPPED ? "unmapped address after reset" : "reset value");
    end
    for (int low = 1; low < 4; low++) begin
      reg_expect(ADDR_ID | 12'(low), ID_VALUE, "ID with address bits 1:0 set");
      reg_expect(ADDR_CAD_LOCK | 12'(low), reg_reset(ADDR_CAD_LOCK), "CAD_LOCK with address bits 1:0 set");
    end

    // RW bits, reserved bits and byte strobes
    foreach (rw_list[r]) begin
      addr = rw_list[r];
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, reg_mask(addr), "all ones written");
      reg_write(addr, 32'h0000_0000);
      reg_expect(addr, 32'h0, "zero written");
      reg_write(addr, 32'hA5C3_5A3C);
      reg_expect(addr, 32'hA5C3_5A3C & reg_mask(addr), "pattern written");
      reg_write(addr, 32'h5A3C_A5C3);
      reg_expect(addr, 32'h5A3C_A5C3 & reg_mask(addr), "inverse pattern written");
      for (int lane = 0; lane < 4; lane++) begin
        reg_write(addr, 32'h0000_0000);
        reg_write(addr, 32'hFFFF_FFFF, 4'(1 << lane));
        reg_expect(addr, reg_mask(addr) & strobe_mask(4'(1 << lane)), "all ones under one byte strobe");
      end
      reg_write(addr, 32'h0000_0000, 4'h0);
      reg_expect(addr, reg_mask(addr) & strobe_mask(4'h8), "write with no strobes ignored");
      reg_write(addr | 12'h3, 32'h0000_0000);
      reg_expect(addr, 32'h0, "written with address bits 1:0 set");
      reg_write(addr, reg_reset(addr));
    end

    // Read-only and W1C registers ignore writes of ones
    for (int word = 0; word < 1024; word++) begin
      addr = 12'(4 * word);
      kind = reg_kind(addr);
      if (kind == KIND_RO || kind == KIND_W1C) begin
        reg_write(addr, 32'hFFFF_FFFF);
        reg_expect(addr, reg_reset(addr), "read-only or W1C after a write of ones");
      end
    end
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS zero");
    reg_write(ADDR_IRQ_ENABLE, 32'h7);
    repeat (4) @(posedge axil_clk);
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS zero and every enable set");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // Unmapped addresses ignore writes and read zero
    for (int word = 0; word < 1024; word++) begin
      addr = 12'(4 * word);
      if (reg_kind(addr) == KIND_UNMAPPED) reg_write(addr, 32'hFFFF_FFFF);
    end
    for (int word = 0; word < 1024; word++) begin
      addr = 12'(4 * word);
      reg_expect(addr, reg_reset(addr), "after writes of ones to every unmapped address");
    end

    // Read and write of one register in the same cycle
    reg_write(ADDR_CAD_STILL, 32'h1111_1111);
    axil_request(1'b1, ADDR_CAD_STILL, data, 1'b1, ADDR_CAD_STILL, 32'h2222_2222, 4'hF, 0, 0, 0, 0, 0, 1'b1, completed);
    if (ar_edge != aw_edge || ar_edge != w_edge) fail("bench: read and write of CAD_STILL not taken at one edge");
    if (data !== 32'h1111_1111) fail($sformatf("read in the cycle of a write returned 0x%08h, not the old value 0x11111111", data));
    reg_expect(ADDR_CAD_STILL, 32'h2222_2222, "after the simultaneous write");
    axil_request(1'b1, ADDR_CAD_COMB, data, 1'b1, ADDR_CAD_COMB, 32'h3333_3333, 4'hF, 0, 0, 0, 5, 0, 1'b1, completed);
    if (data !== reg_reset(ADDR_CAD_COMB))
      fail($sformatf("read held by a late s_axil_rready returned 0x%08h, not the value before the write", data));
    reg_expect(ADDR_CAD_COMB, 32'h3333_3333, "after the simultaneous write");

    // Address and data in different cycles, late response readies
    axil_request(1'b0, 12'h000, unused, 1'b1, ADDR_CAD_LOCK, 32'h0000_0A03, 4'hF, 0, 0, 4, 0, 0, 1'b1, completed);
    if (w_edge <= aw_edge) fail("bench: write data not later than write address");
    reg_expect(ADDR_CAD_LOCK, 32'h0000_0A03, "write address first, data four cycles later");
    axil_request(1'b0, 12'h000, unused, 1'b1, ADDR_CAD_LOCK, 32'h0000_0105, 4'hF, 0, 5, 0, 0, 3, 1'b1, completed);
    if (aw_edge <= w_edge) fail("bench: write address not later than write data");
    reg_expect(ADDR_CAD_LOCK, 32'h0000_0105, "write data first, address five cycles later");
    axil_request(1'b1, ADDR_CAD_LOCK, data, 1'b1, ADDR_FIELD_ROWS, 32'h0000_0005, 4'hF, 2, 0, 3, 4, 6, 1'b1, completed);
    if (data !== 32'h0000_0105) fail($sformatf("read beside a write to another register returned 0x%08h", data));
    reg_expect(ADDR_FIELD_ROWS, 32'h0000_0005, "written beside a read");

    // Registers keep their values across a core reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    reg_expect(ADDR_CAD_STILL, 32'h2222_2222, "during core reset");
    reg_expect(ADDR_BLOCK_COUNT, 32'h0, "core status during core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    reg_expect(ADDR_CAD_COMB, 32'h3333_3333, "after core reset");
    reg_expect(ADDR_CAD_LOCK, 32'h0000_0105, "after core reset");
    reg_expect(ADDR_FIELD_ROWS, 32'h0000_0005, "after core reset");
    reg_expect(ADDR_ID, ID_VALUE, "after core reset");

    // In test_mode the pins reset the logic without the synchronizers, so the
    // ports go quiet from E1 and a waiting request is taken by E3.
    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (4) @(posedge axil_clk);
    @(posedge core_clk);
    if (s_axis_tready !== 1'b1) fail("s_axis_tready low with the core idle before the test_mode reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    edge_core = core_cycle;
    while (core_cycle < edge_core + 2) @(posedge core_clk);
    if (s_axis_tready !== 1'b0) fail("s_axis_tready not low at E2 of a core reset in test_mode");
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    edge_core = core_cycle;
    while (core_cycle < edge_core + 3) @(posedge core_clk);
    if (s_axis_tready !== 1'b1) fail("s_axis_tready not high at E3 after a core reset release in test_mode");

    reg_write(ADDR_CAD_STILL, 32'h4444_4444);
    axil_sync();
    axil_rst_n = 1'b0;
    axil_monitor_on = 1'b0;
    edge_axil = axil_cycle;
    @(posedge axil_clk);
    @(negedge core_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = ADDR_ID;
    s_axil_rready  = 1'b1;
    for (int k = 2; k < 8; k++) begin
      @(posedge axil_clk);
      if (s_axil_arready !== 1'b0 || s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail($sformatf("AXI4-Lite port active at E%0d of a register reset in test_mode", k));
    end
    @(negedge core_clk);
    axil_idle();
    axil_sync();
    axil_rst_n = 1'b1;
    edge_axil = axil_cycle;
    axil_request(1'b1, ADDR_CAD_STILL, data, 1'b0, 12'h000, 32'h0, 4'h0, 0, 0, 0, 0, 0, 1'b0, completed);
    if (ar_edge > edge_axil + 3)
      fail($sformatf("read presented at a test_mode register reset release taken at E%0d, not by E3", ar_edge - edge_axil));
    if (data !== reg_reset(ADDR_CAD_STILL)) fail($sformatf("CAD_STILL 0x%08h after a test_mode register reset", data));
    axil_monitor_restart();
    @(negedge core_clk);
    test_mode = 1'b0;
    repeat (4) @(posedge axil_clk);
    reg_expect(ADDR_ID, ID_VALUE, "after test_mode");
    if (register_errors > 0) fail($sformatf("%0d register mismatches, listed above", register_errors));
    $display("run %s: %0d AXI4-Lite accesses", test_name, access_count);
  endtask

  // --------------------------------------------------------------------------
  // Interrupt causes, masks and W1C, each event on both axil_clk phases
  // --------------------------------------------------------------------------

  int irq_seen     [3];
  int irq_masked   [3];
  int irq_unmasked [3];

  // Poll IRQ_STATUS, count each set bit as one event and clear it. The enable
  // of a cause alternates with its count, so that both the masked and the
  // unmasked case occur.
  task automatic irq_poll(input int pass_number, inout logic [2:0] enable, inout bit w1c_done);
    logic [31:0] status;
    logic [31:0] again;
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[31:3] != 0) fail($sformatf("IRQ_STATUS reserved bits set (0x%08h)", status));
    repeat (2) @(posedge axil_clk);
    if ((status[2:0] & enable) != 3'b000 && irq !== 1'b1)
      fail($sformatf("irq low with IRQ_STATUS 0x%01h and IRQ_ENABLE 0x%01h", status[2:0], enable));
    if ((status[2:0] & enable) == 3'b000 && irq !== 1'b0) begin
      reg_read(ADDR_IRQ_STATUS, again);
      if ((again[2:0] & enable) == 3'b000)
        fail($sformatf("irq high with IRQ_STATUS 0x%01h and IRQ_ENABLE 0x%01h", again[2:0], enable));
    end
    if (status[2:0] == 3'b000) return;

    // W1C rules on the first STREAM_ERROR of the run
    if (status[IRQ_STREAM_ERROR] && !w1c_done) begin
      w1c_done = 1'b1;
      reg_write(ADDR_IRQ_STATUS, 32'h0000_0002, 4'h0);
      reg_read(ADDR_IRQ_STATUS, again);
      if (!again[IRQ_STREAM_ERROR]) fail("IRQ_STATUS bit cleared by a write with no strobes");
      reg_write(ADDR_IRQ_STATUS, 32'h0000_0000);
      reg_read(ADDR_IRQ_STATUS, again);
      if (!again[IRQ_STREAM_ERROR]) fail("IRQ_STATUS bit cleared by writing zero");
      reg_write(ADDR_IRQ_STATUS, 32'h0000_0002, 4'hE);
      reg_read(ADDR_IRQ_STATUS, again);
      if (!again[IRQ_STREAM_ERROR]) fail("IRQ_STATUS bit cleared by a write whose byte 0 strobe is low");
      status = status | again;
    end

    for (int c = 0; c < 3; c++) begin
      if (status[c]) begin
        irq_seen[c]++;
        if (enable[c]) irq_unmasked[c]++;
        else irq_masked[c]++;
      end
    end
    reg_write(ADDR_IRQ_STATUS, {29'd0, status[2:0]});
    reg_read(ADDR_IRQ_STATUS, again);
    if ((again[2:0] & status[2:0] & 3'b010) != 3'b000)
      fail("STREAM_ERROR not cleared by its W1C write");
    for (int c = 0; c < 3; c++)
      if (status[c]) enable[c] = ((irq_seen[c] + pass_number) % 2) == 1;
    reg_write(ADDR_IRQ_ENABLE, {29'd0, enable});
  endtask

  task automatic run_irq();
    logic [2:0] enable;
    bit         w1c_done;
    int         field_jobs;
    int         error_events;
    int         cadence_count [2];
    int         parity_seen [2];
    int         base;

    load_case("cadence22");
    field_jobs = 0;
    for (int j = 0; j < job_count; j++) if (job_flags[j][5]) field_jobs++;
    parity_seen = '{0, 0};
    w1c_done = 1'b0;

    for (int pass_number = 0; pass_number < 2; pass_number++) begin
      if (pass_number == 0) begin
        power_on(1'b0);
        configure_case();
      end else begin
        // Core reset released on the other axil_clk phase, so every core
        // event of the second pass lands one core cycle later in that phase
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (12) @(posedge core_clk);
        @(negedge core_clk);
        while (axil_clk !== 1'b0) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release_cycle = core_cycle;
        restart_first = 0;
        restart_last = 0;
        while (!out_beats[restart_last][72]) restart_last++;
      end
      while (core_cycle < core_release_cycle + 200) @(posedge core_clk);
      irq_seen = '{0, 0, 0};
      enable = (pass_number == 0) ? 3'b000 : 3'b111;
      reg_write(ADDR_IRQ_ENABLE, {29'd0, enable});

      // Marker errors spread over the pass, on alternate core edge parities
      inject_count = 0;
      error_events = 4;
      base = (pass_number == 0) ? 1 : 0;
      for (int k = 0; k < error_events; k++)
        add_error(ERROR_BUFFER, (k + 1) * in_count / (error_events + 1), (base + k) % 2);
      sink_align_base = pass_number;

      // Both passes start the stream at the same distance from the release
      while (core_cycle < core_release_cycle + 400) @(posedge core_clk);
      mismatches = 0;
      first_in_cycle = -1;
      stream_begin(0);
      while (expect_index < expect_end) irq_poll(pass_number, enable, w1c_done);
      stream_finish();
      repeat (300) @(posedge axil_clk);
      irq_poll(pass_number, enable, w1c_done);
      irq_poll(pass_number, enable, w1c_done);

      for (int k = 0; k < inject_count; k++) begin
        if (inject_cycle[k] < 0) fail("bench: an injected beat was never accepted");
        parity_seen[inject_cycle[k] % 2]++;
      end
      $display("pass %0d: FIELD_DONE %0d (expected %0d), STREAM_ERROR %0d (expected %0d), CADENCE_CHANGE %0d",
               pass_number, irq_seen[IRQ_FIELD_DONE], field_jobs, irq_seen[IRQ_STREAM_ERROR], error_events,
               irq_seen[IRQ_CADENCE_CHANGE]);
      if (irq_seen[IRQ_FIELD_DONE] != field_jobs)
        fail($sformatf("pass %0d: FIELD_DONE seen %0d times for %0d fields", pass_number, irq_seen[IRQ_FIELD_DONE], field_jobs));
      if (irq_seen[IRQ_STREAM_ERROR] != error_events)
        fail($sformatf("pass %0d: STREAM_ERROR seen %0d times for %0d marker errors", pass_number,
                       irq_seen[IRQ_STREAM_ERROR], error_events));
      if (irq_seen[IRQ_CADENCE_CHANGE] < 1) fail($sformatf("pass %0d: CADENCE_CHANGE never seen", pass_number));
      cadence_count[pass_number] = irq_seen[IRQ_CADENCE_CHANGE];
    end

    if (cadence_count[0] != cadence_count[1])
      fail($sformatf("CADENCE_CHANGE seen %0d times with one axil_clk phase and %0d with the other",
                     cadence_count[0], cadence_count[1]));
    $display("marker errors accepted on %0d even and %0d odd core edges", parity_seen[0], parity_seen[1]);
    if (parity_seen[0] == 0 || parity_seen[1] == 0)
      fail("marker errors were accepted on one core edge parity only");
    for (int c = 0; c < 3; c++)
      if (irq_masked[c] == 0 || irq_unmasked[c] == 0)
        fail($sformatf("interrupt cause %0d not seen both masked and unmasked (%0d, %0d)", c, irq_masked[c], irq_unmasked[c]));
    skip_irq_status = 1'b1;
    error_count_expect = error_events;
    irq_enable_expect = enable;
    check_case_registers();
    print_figures(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Marker errors do not change processing
  // --------------------------------------------------------------------------

  task automatic run_errors();
    logic [31:0] status;
    int          step;
    int          errors;
    longint      first_error;

    load_case("texture");
    step = in_count / 8;
    inject_count = 0;
    add_error(ERROR_BUFFER,      1 * step, -1);
    add_error(ERROR_LINE_START,  2 * step, -1);
    add_error(ERROR_TILE_START,  3 * step, -1);
    add_error(ERROR_TLAST_SET,   4 * step, -1);
    add_error(ERROR_TLAST_CLEAR, 5 * step, -1);
    add_error(ERROR_TDEST,       6 * step, -1);
    add_error(ERROR_BUFFER,      7 * step, -1);
    errors = inject_count;
    for (int k = 0; k < inject_count; k++)
      $display("marker error kind %0d on input beat %0d", inject_kind[k], inject_beat[k]);

    power_on();
    configure_case();
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    stream_begin(0);

    // irq only after the first bad beat
    first_error = -1;
    while (expect_index < expect_end) begin
      @(posedge axil_clk);
      if (first_error < 0 && inject_cycle[0] >= 0) first_error = inject_cycle[0];
      if (irq === 1'b1 && first_error < 0) fail("irq high before the first marker error");
    end
    stream_finish();
    if (irq !== 1'b1) fail("irq low after marker errors with STREAM_ERROR enabled");
    reg_read(ADDR_IRQ_STATUS, status);
    if (!status[IRQ_STREAM_ERROR]) fail($sformatf("STREAM_ERROR not set after %0d marker errors", errors));
    error_count_expect = errors;
    irq_status_extra = 32'h2;
    irq_enable_expect = 2;
    check_case_registers();
    print_figures(1'b0);
    $display("run %s: %0d marker errors, outputs equal to the model", test_name, errors);
  endtask

  // --------------------------------------------------------------------------
  // Configuration written mid-field
  // --------------------------------------------------------------------------

  // Other CTRL and CAD values are written once a field start has sampled the
  // configuration, and stay until the field has ended in the cadence update.
  // The configuration of the case is then written back before the next field
  // start. Every output and the final cadence state must equal the model.
  // FIELD_ROWS is left alone, because it may change only between jobs.
  task automatic run_config();
    int fields;
    int next_start;
    fields = 0;
    load_case("texture");
    power_on();
    configure_case();
    stream_begin(0);
    for (int j = 0; j < job_count; j++) begin
      if (!job_flags[j][4]) continue;
      next_start = job_count;
      for (int n = j + 1; n < job_count; n++)
        if (next_start == job_count && job_flags[n][4]) next_start = n;
      while (source_index <= int'(job_first_in[j])) @(posedge core_clk);
      @(negedge core_clk);
      source_hold_field = 1'b1;
      reg_write(ADDR_CTRL, case_cfg[4] ^ 32'h0000_0052);
      reg_write(ADDR_CAD_STILL, ~case_cfg[5]);
      reg_write(ADDR_CAD_COMB, 32'h0000_0000);
      reg_write(ADDR_CAD_LOCK, 32'h0000_0101);
      while (expect_index < int'(job_first_out[next_start])) @(posedge core_clk);
      repeat (64) @(posedge core_clk);
      configure_case();
      @(negedge core_clk);
      source_hold_field = 1'b0;
      fields++;
    end
    stream_finish();
    check_case_registers();
    print_figures(1'b0);
    $display("run %s: configuration changed in %0d fields, outputs equal to the model", test_name, fields);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int    seed;
    string run_kind;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    idle_report = $test$plusargs("idle_report");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    source_rng = xorshift(32'h1357_9BDF ^ 32'(seed));
    sink_rng   = xorshift(32'h2468_ACE1 ^ (32'(seed) << 7));
    for (int j = 0; j < JOBS_MAX; j++) begin
      idle_cycles[j] = 0;
      idle_longest[j] = 0;
      idle_longest_beat[j] = 0;
    end
    irq_masked   = '{0, 0, 0};
    irq_unmasked = '{0, 0, 0};
    cycle_limit  = 300000;
    $display("run %s, core_clk period %0d ps", test_name, period_ps);

    // Each run task has one caller, to keep the compiled bench small
    case (test_name)
      "workload":     run_kind = "case";
      "backpressure": run_kind = "case";
      "cadence32":    run_kind = "case";
      "cadence22":    run_kind = "case";
      "edges":        run_kind = "case";
      "texture":      run_kind = "case";
      default:        run_kind = test_name;
    endcase
    case (run_kind)
      "case":         run_case(test_name == "backpressure" ? "workload" : test_name,
                               test_name == "backpressure" ? 25 : 0, test_name == "backpressure" ? 30 : 0,
                               test_name == "workload", test_name == "cadence32" || test_name == "cadence22");
      "reset_core":   run_reset_core();
      "reset_axil":   run_reset_axil();
      "registers":    run_registers();
      "errors":       run_errors();
      "irq":          run_irq();
      "config":       run_config();
      default:        fail($sformatf("unknown run '+test=%s'", test_name));
    endcase
    pass();
  end

endmodule
