// ============================================================================
// mcdi_tb.sv  Self-checking top-level testbench of mcdi
// ============================================================================

`timescale 1ns/1ps

module mcdi_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  // +define+TB_BEATS_LOG2=20 holds a whole 1080i field (make throughput-field)
`ifndef TB_BEATS_LOG2
`define TB_BEATS_LOG2 18
`endif
  localparam int IN_BEATS_MAX  = 1 << `TB_BEATS_LOG2;
  localparam int OUT_BEATS_MAX = 1 << `TB_BEATS_LOG2;
  localparam int JOBS_MAX      = 512;
  localparam int CHECKS_MAX    = 128;
  localparam int FIELDS_MAX    = 128;
  localparam int FIELD_WORDS   = 6;
  localparam int INJECT_MAX    = 16;
  localparam int MISMATCH_MAX  = 4;
  localparam int CLEARS_MAX    = 8;
  localparam int CLEAR_WORDS   = 5;
  localparam int BLOCKS_MAX    = OUT_BEATS_MAX / 64;
  localparam int PRIMING_PHASES = 4;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_FIELD_ROWS     = 12'h008;
  localparam logic [11:0] ADDR_CAD_STILL      = 12'h00C;
  localparam logic [11:0] ADDR_CAD_COMB       = 12'h010;
  localparam logic [11:0] ADDR_CAD_LOCK       = 12'h014;
  localparam logic [11:0] ADDR_CAD_CLEAR      = 12'h018;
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
  localparam int KIND_WO       = 4;

  localparam int IRQ_FIELD_DONE     = 0;
  localparam int IRQ_STREAM_ERROR   = 1;
  localparam int IRQ_CADENCE_CHANGE = 2;
  localparam int IRQ_CLEAR_TAKEN    = 3;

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

  // Placement of a CAD_CLEAR write in clears.hex
  localparam int CLEAR_FIELD  = 0;
  localparam int CLEAR_W1     = 1;
  localparam int CLEAR_W2     = 2;
  localparam int CLEAR_IDLE   = 3;
  localparam int CLEAR_REPEAT = 4;
  localparam int CLEAR_AFTER  = 5;

  localparam logic [31:0] STATUS_HELD = 32'h0000_0020;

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
  string fail_prefix = "";
  string case_root = "tests/cases";
  int    mismatches = 0;
  bit    finished = 1'b0;

  // The simulator completes the time step after $finish, so the calling
  // process is parked to keep it from printing more.
  task automatic fail(input string reason);
    if (!finished) $display("BENCH FAIL %s%s", fail_prefix, reason);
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
    if (word == ADDR_CAD_CLEAR) return KIND_WO;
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
      ADDR_IRQ_ENABLE: return 32'h0000_000F;
      ADDR_IRQ_STATUS: return 32'h0000_000F;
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
  logic [31:0]  clear_words   [CLEAR_WORDS * CLEARS_MAX];
  int           job_take      [JOBS_MAX];
  int           clear_count = 0;
  int           cadence_events_expect = 0;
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
    for (int i = 0; i < CLEAR_WORDS * CLEARS_MAX; i++) clear_words[i] = '1;
    for (int i = 0; i < JOBS_MAX; i++) job_take[i] = -1;

    $readmemh({dir, "/cfg.hex"}, case_cfg);
    in_count    = int'(case_cfg[0]);
    out_count   = int'(case_cfg[1]);
    job_count   = int'(case_cfg[2]);
    check_count = int'(case_cfg[8]);
    field_count = int'(case_cfg[10]);
    clear_count = int'(case_cfg[11]);
    cadence_events_expect = int'(case_cfg[12]);
    if (case_cfg[15] != 32'd0 || case_cfg[14] != 32'd0 || case_cfg[13] != 32'd0 ||
        (case_cfg[11] == 32'd0 && case_cfg[12] != 32'd0))
      fail($sformatf("case %s: cfg.hex does not hold 16 words with words 13 to 15 zero", name));
    if (clear_count > CLEARS_MAX)
      fail($sformatf("case %s: %0d clear records, more than the bench holds", name, clear_count));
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
    load_clears(dir);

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
    $display("case %s: %0d input beats, %0d output beats, %0d jobs, %0d register checks, %0d field ends, %0d clears",
             name, in_count, out_count, job_count, check_count, field_count, clear_count);
  endtask

  task automatic load_clears(input string dir);
    for (int i = 0; i < CLEAR_WORDS * CLEARS_MAX; i++) clear_words[i] = '1;
    for (int i = 0; i < JOBS_MAX; i++) job_take[i] = -1;
    if (clear_count == 0) return;
    need_file({dir, "/clears.hex"});
    $readmemh({dir, "/clears.hex"}, clear_words);
    if (clear_words[CLEAR_WORDS * clear_count - 1] == 32'hFFFF_FFFF ||
        (clear_count < CLEARS_MAX && clear_words[CLEAR_WORDS * clear_count] != 32'hFFFF_FFFF))
      fail($sformatf("%s: clears.hex does not hold exactly %0d records", dir, clear_count));
    for (int r = 0; r < clear_count; r++) begin
      if (clear_job(r) >= job_count || !job_flags[clear_job(r)][4] ||
          int'(job_flags[clear_job(r)][3:0]) != clear_channel(r) || clear_kind(r) > CLEAR_AFTER)
        fail($sformatf("%s: clear record %0d is not at a field start of its channel", dir, r));
      job_take[clear_job(r)] = r;
    end
  endtask

  // Other outcome of a write in the take window. Only the outputs, field
  // ends, clears and final registers change, and they agree with the case up
  // to the job that the sink holds back.
  task automatic load_other(input int first_out);
    string       dir;
    logic [31:0] cfg [16];
    logic [79:0] shown [$];
    dir = {case_root, "/", case_name, "/other"};
    need_file({dir, "/cfg.hex"});
    need_file({dir, "/out.hex"});
    need_file({dir, "/regs.hex"});
    need_file({dir, "/fields.hex"});
    for (int i = 0; i < 16; i++) cfg[i] = '1;
    $readmemh({dir, "/cfg.hex"}, cfg);
    for (int i = 0; i < 11; i++)
      if (cfg[i] != case_cfg[i]) fail($sformatf("%s: cfg.hex word %0d differs from the case", dir, i));
    if (cfg[11] != case_cfg[11] || cfg[13] != 32'd0 || cfg[14] != 32'd0 || cfg[15] != 32'd0)
      fail($sformatf("%s: cfg.hex words 11 and 13 to 15 do not fit the case", dir));
    for (int i = 0; i < first_out; i++) shown.push_back(out_beats[i]);
    for (int i = 0; i < OUT_BEATS_MAX; i++) out_beats[i] = '1;
    for (int i = 0; i < 2 * CHECKS_MAX; i++) reg_checks[i] = '1;
    for (int i = 0; i < FIELD_WORDS * FIELDS_MAX; i++) field_ends[i] = '1;
    $readmemh({dir, "/out.hex"}, out_beats);
    $readmemh({dir, "/regs.hex"}, reg_checks);
    $readmemh({dir, "/fields.hex"}, field_ends);
    if (out_beats[out_count - 1][79:73] != 7'd0 ||
        (out_count < OUT_BEATS_MAX && out_beats[out_count][79:73] != 7'h7F))
      fail($sformatf("%s: out.hex does not hold exactly %0d beats", dir, out_count));
    for (int i = 0; i < first_out; i++)
      if (out_beats[i] != shown[i]) fail($sformatf("%s: out.hex differs from the case at beat %0d", dir, i));
    if ((field_count < FIELDS_MAX && field_ends[FIELD_WORDS * field_count] != 32'hFFFF_FFFF) ||
        field_ends[FIELD_WORDS * field_count - 1] == 32'hFFFF_FFFF ||
        reg_checks[2 * check_count - 1] == 32'hFFFF_FFFF)
      fail($sformatf("%s: fields.hex or regs.hex does not fit the case", dir));
    cadence_events_expect = int'(cfg[12]);
    load_clears(dir);
  endtask

  function automatic int clear_job(input int r);
    return int'(clear_words[CLEAR_WORDS * r]);
  endfunction

  function automatic int clear_channel(input int r);
    return int'(clear_words[CLEAR_WORDS * r + 1]);
  endfunction

  function automatic int clear_kind(input int r);
    return int'(clear_words[CLEAR_WORDS * r + 2]);
  endfunction

  function automatic logic [31:0] clear_status(input int r);
    return clear_words[CLEAR_WORDS * r + 3];
  endfunction

  // Job of the same channel before a job, with field_start if asked
  function automatic int channel_job_before(input int job, input bit field_start);
    for (int j = job - 1; j >= 0; j--)
      if (job_flags[j][3:0] == job_flags[job][3:0] && (!field_start || job_flags[j][4])) return j;
    return -1;
  endfunction

  function automatic int channel_field_start_after(input int job);
    for (int j = job + 1; j < job_count; j++)
      if (job_flags[j][3:0] == job_flags[job][3:0] && job_flags[j][4]) return j;
    return -1;
  endfunction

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

  // First beats held back until a core edge, for CAD_CLEAR placement
  int          held_beat    [CLEARS_MAX];
  longint      held_release [CLEARS_MAX];
  int          held_count       = 0;
  int          accepted_jobs    = 0;
  longint      job_accept_cycle [JOBS_MAX];
  bit          clear_held_expect [16] = '{default: 1'b0};
  int          clear_take_job    [16] = '{default: -1};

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

  function automatic bit source_held(input int index);
    for (int k = 0; k < held_count; k++)
      if (held_beat[k] == index && core_cycle + 1 < held_release[k]) return 1'b1;
    return 1'b0;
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
        !source_aligned(source_index) || source_held(source_index)) begin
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

  // Throughput test: cycles with a beat presented and not taken, per job,
  // split into the priming phases (block row 0) and the rest, and the core
  // edge at which the last beat of each priming phase was taken
  longint      stall_priming  [JOBS_MAX];
  longint      stall_rest     [JOBS_MAX];
  longint      priming_in     [JOBS_MAX][PRIMING_PHASES];
  int          source_phase   = 0;

  task automatic source_stats_reset();
    for (int j = 0; j < JOBS_MAX; j++) begin
      stall_priming[j] = 0;
      stall_rest[j] = 0;
      for (int q = 0; q < PRIMING_PHASES; q++) priming_in[j][q] = -1;
    end
    source_phase = 0;
  endtask

  initial begin : source
    bit accepted;
    int job;
    forever begin
      @(posedge core_clk);
      accepted = (s_axis_tvalid == 1'b1) && (s_axis_tready === 1'b1);
      if (s_axis_tvalid == 1'b1 && !accepted && source_index < source_end) begin
        job = in_beats[source_index][BIT_TILE_START] ? accepted_jobs : accepted_jobs - 1;
        if (job >= 0 && job < JOBS_MAX) begin
          if (in_beats[source_index][BIT_TILE_START] || source_phase < PRIMING_PHASES) stall_priming[job]++;
          else stall_rest[job]++;
        end
      end
      if (accepted) begin
        job = in_beats[source_index][BIT_TILE_START] ? accepted_jobs : accepted_jobs - 1;
        if (in_beats[source_index][BIT_TILE_START]) source_phase = 0;
        if (in_beats[source_index][BIT_TLAST]) begin
          if (source_phase < PRIMING_PHASES && job >= 0 && job < JOBS_MAX) priming_in[job][source_phase] = core_cycle;
          source_phase++;
        end
        if (first_in_cycle < 0) first_in_cycle = core_cycle;
        last_in_cycle = core_cycle;
        progress_cycle = core_cycle;
        for (int k = 0; k < inject_count; k++)
          if (inject_beat[k] == source_index) inject_cycle[k] = core_cycle;
        // The loader takes a first beat from the input register at the core
        // edge after its handshake, or later when the beat has to wait, which
        // the ports do not show. Until the job's first output beat the held
        // bit may read either way.
        if (in_beats[source_index][BIT_TILE_START] && accepted_jobs < JOBS_MAX) begin
          job_accept_cycle[accepted_jobs] = core_cycle;
          if (accepted_jobs < job_count && job_take[accepted_jobs] >= 0)
            clear_take_job[int'(job_flags[accepted_jobs][3:0])] = accepted_jobs;
          accepted_jobs++;
        end
        source_index++;
      end
      @(negedge core_clk);
      if (!s_axis_tvalid || accepted) source_present();
    end
  end

  // ==========================================================================
  // Encoder stream sink
  // ==========================================================================

  // Field ends read so far. With field_end_late a mismatch there fails the
  // case at its register check, so that the outputs after it are still
  // compared. With field_end_hold the sink holds the next job's first
  // output beat until the field end has been read, so that a field-end
  // mismatch shows ahead of the outputs that it causes.
  int          field_next         = 0;
  bit          field_end_late     = 1'b0;
  bit          field_end_hold     = 1'b0;

  int          expect_index       = 0;
  int          expect_end         = 0;
  int          restart_first      = -1;
  int          restart_last       = -1;
  bit          sink_on            = 1'b0;
  bit          sink_hold_check    = 1'b1;
  int          sink_hold_index    = -1;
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
  longint      job_last_out_cycle [JOBS_MAX];

  // Throughput test: core edge of the first and last beat of every output
  // block of the case, in output order, and the idle cycles inside it
  int          block_index        = 0;
  longint      block_first_cycle  [BLOCKS_MAX];
  longint      block_last_cycle   [BLOCKS_MAX];
  longint      block_within_idle  [BLOCKS_MAX];
  longint      block_within_gap   [BLOCKS_MAX];
  int          block_within_beat  [BLOCKS_MAX];

  task automatic block_stats_reset();
    block_index = 0;
    for (int b = 0; b < BLOCKS_MAX; b++) begin
      block_first_cycle[b] = -1;
      block_last_cycle[b] = -1;
      block_within_idle[b] = 0;
      block_within_gap[b] = 0;
      block_within_beat[b] = -1;
    end
  endtask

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
    for (int c = 0; c < 16; c++)
      if (clear_take_job[c] >= 0 && expect_index >= int'(job_first_out[clear_take_job[c]])) begin
        clear_held_expect[c] = 1'b0;
        clear_take_job[c] = -1;
      end
    if (expect_index + 1 == int'(job_first_out[out_job + 1])) job_last_out_cycle[out_job] = core_cycle;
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
    if (block_index < BLOCKS_MAX) begin
      if (block_position == 0) block_first_cycle[block_index] = core_cycle;
      else if (core_cycle - last_out_cycle > 1) begin
        block_within_idle[block_index] += core_cycle - last_out_cycle - 1;
        if (core_cycle - last_out_cycle - 1 > block_within_gap[block_index]) begin
          block_within_gap[block_index] = core_cycle - last_out_cycle - 1;
          block_within_beat[block_index] = block_position;
        end
      end
      if (got[72]) begin
        block_last_cycle[block_index] = core_cycle;
        block_index++;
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
    if (expect_index == sink_hold_index) return 1'b0;
    if (field_end_hold && field_next < field_count && field_job(field_next) + 1 < job_count &&
        expect_index == int'(job_first_out[field_job(field_next) + 1]))
      return 1'b0;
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
  longint write_taken_core  = 0;
  longint write_launch_core = 0;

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
          // Sampled here, so launched at the axil_clk edge before
          if (!b_seen) write_launch_core = core_cycle - 2;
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
      if (do_write && aw_done && w_done && both_edge == 0) begin
        both_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
        write_taken_core = core_cycle;
      end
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
  bit          axil_busy         = 1'b0;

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
    // More than one process may issue accesses in the clear runs
    while (axil_busy) @(negedge core_clk);
    axil_busy          = 1'b1;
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
    axil_busy = 1'b0;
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
    accepted_jobs  = 0;
    for (int j = 0; j < JOBS_MAX; j++) begin
      job_accept_cycle[j] = -1;
      job_last_out_cycle[j] = -1;
    end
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
  logic [31:0] irq_status_cleared  = '0;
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
      if (addr == ADDR_IRQ_STATUS) expected = (expected | irq_status_extra) & ~irq_status_cleared;
      if (addr == ADDR_BLOCK_COUNT && block_count_expect >= 0) expected = 32'(block_count_expect);
      if (addr == ADDR_ERROR_COUNT && error_count_expect >= 0) expected = 32'(error_count_expect);
      if (addr == ADDR_IRQ_ENABLE && irq_enable_expect >= 0) expected = 32'(irq_enable_expect);
      reg_expect(addr, expected, "value of the model after the last beat");
    end
    if (register_errors > 0) fail($sformatf("%0d register mismatches, listed above", register_errors));
  endtask

  // Field ends: status registers after each field's cadence update

  function automatic int field_job(input int n);
    return int'(field_ends[FIELD_WORDS * n]);
  endfunction

  function automatic bit field_ended(input int n);
    return n < field_count && expect_index >= int'(job_first_out[field_job(n) + 1]);
  endfunction

  // The registers are read some cycles after the field's last beat, which the
  // update has to have reached. The reads must be over before the next field
  // end can start to change them, which is after its last block starts.
  // CH_STATUS of a channel. Bit 5 is the request that the bench knows to be
  // held at the read, and may change during it. Once the channel's next field
  // start has taken a request, the clear can act before the read, so the
  // cleared value is accepted as well. While a take is unseen, bit 5 may
  // read 0 too.
  task automatic status_expect(input int channel, input logic [31:0] expected, input int take_job,
                               input logic [31:0] cleared, input string what);
    logic [31:0] got;
    logic [31:0] held [4];
    bit          match;
    held[0] = clear_held_expect[channel] ? STATUS_HELD : 32'h0;
    held[2] = clear_take_job[channel] >= 0 ? 32'h0 : held[0];
    reg_read(ADDR_CH_STATUS + 12'(4 * channel), got);
    held[1] = clear_held_expect[channel] ? STATUS_HELD : 32'h0;
    held[3] = clear_take_job[channel] >= 0 ? 32'h0 : held[1];
    match = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (got === ((expected & ~STATUS_HELD) | held[k])) match = 1'b1;
      if (take_job >= 0 && job_accept_cycle[take_job] >= 0 && got === ((cleared & ~STATUS_HELD) | held[k]))
        match = 1'b1;
    end
    if (!match) begin
      register_errors++;
      $display("MISMATCH register 0x%03h (CH_STATUS of channel %0d, %s): expected 0x%08h with bit 5 %0d%s got 0x%08h",
               ADDR_CH_STATUS + 12'(4 * channel), channel, what, expected & ~STATUS_HELD, held[1] != 0,
               take_job >= 0 && job_accept_cycle[take_job] >= 0 ? $sformatf(" (or cleared 0x%08h)", cleared) : "", got);
      if (register_errors >= MISMATCH_MAX) fail($sformatf("%0d register mismatches, the first ones listed above", register_errors));
    end
  endtask

  task automatic check_field_end(input int n);
    string       what;
    int          job;
    int          take;
    job = field_job(n);
    what = $sformatf("after the field that job %0d ends", job);
    repeat (8) @(posedge axil_clk);
    reg_expect(ADDR_LAST_FIELD, field_ends[FIELD_WORDS * n + 1], what);
    reg_expect(ADDR_LAST_SAME, field_ends[FIELD_WORDS * n + 2], what);
    reg_expect(ADDR_LAST_COMB_PREV, field_ends[FIELD_WORDS * n + 3], what);
    reg_expect(ADDR_LAST_COMB_NEXT, field_ends[FIELD_WORDS * n + 4], what);
    take = channel_field_start_after(job);
    if (take >= 0 && job_take[take] < 0) take = -1;
    status_expect(int'(job_flags[job][3:0]), field_ends[FIELD_WORDS * n + 5], take,
                  take >= 0 ? clear_status(job_take[take]) : 32'h0, what);
    if (n + 1 < field_count && expect_index >= int'(job_first_out[field_job(n + 1) + 1]) - 192)
      fail($sformatf("bench: the registers of field end %0d were read after the next field's last block started", n));
    if (register_errors > 0 && !field_end_late)
      fail($sformatf("%0d register mismatches at a field end, listed above", register_errors));
  endtask

  // Only the first case of a run gives the cycles figure
  bit cycles_printed = 1'b0;

  task automatic print_figures(input bit per_block);
    real per_block_cycles;
    if (out_taken > 0 && first_in_cycle >= 0) begin
      if (!cycles_printed) $display("FIGURE cycles %0d", last_out_cycle - first_in_cycle + 1);
      else $display("case %s: %0d cycles", case_name, last_out_cycle - first_in_cycle + 1);
      cycles_printed = 1'b1;
    end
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

  // Throughput test: cycles_per_block as print_figures gives it, the idle
  // cycles before every block (from the last beat of the block before it)
  // and inside it, and per job the input stalls and the arrival of the
  // priming phases. Core edges are counted from the case's first output beat.
  task automatic print_throughput();
    real    per_block_cycles;
    int     b;
    int     first_block;
    longint gap;
    longint before_sum;
    longint within_sum;
    longint worst_gap;
    int     worst_block;
    int     worst_job;
    longint within_all;
    longint worst_within;
    int     worst_within_block;
    int     worst_within_job;
    string  phases;
    if (out_taken == 0 || block_index > BLOCKS_MAX) fail("throughput: no output, or more blocks than the bench records");
    per_block_cycles = 256.0 * real'(last_out_cycle - first_out_cycle + 1) / real'(out_taken);
    $display("THROUGHPUT case %s rows %0d jobs %0d blocks %0d beats %0d cycles %0d cycles_per_block %0.3f",
             case_name, case_cfg[3], job_count, block_index, out_taken, last_out_cycle - first_out_cycle + 1,
             per_block_cycles);
    $display("THROUGHPUT first output beat %0d cycles after the first input beat", first_out_cycle - first_in_cycle);
    b = 0;
    worst_gap = 0;
    worst_block = -1;
    worst_job = -1;
    within_all = 0;
    worst_within = 0;
    worst_within_block = -1;
    worst_within_job = -1;
    for (int j = 0; j < job_count; j++) begin
      before_sum = 0;
      within_sum = 0;
      first_block = b;
      for (int n = 0; n < job_blocks(j); n++) begin
        gap = b > 0 ? block_first_cycle[b] - block_last_cycle[b - 1] - 1 : 0;
        if (gap > 0 || block_within_idle[b] > 0)
          $display("THROUGHPUT idle job %0d block (%0d,%0d): %0d cycles before it, %0d within it (longest %0d before its beat %0d); out at +%0d to +%0d",
                   j, n / 4, n % 4, gap, block_within_idle[b], block_within_gap[b], block_within_beat[b],
                   block_first_cycle[b] - first_out_cycle, block_last_cycle[b] - first_out_cycle);
        before_sum += gap;
        within_sum += block_within_idle[b];
        if (gap > worst_gap) begin
          worst_gap = gap;
          worst_block = n;
          worst_job = j;
        end
        if (block_within_gap[b] > worst_within) begin
          worst_within = block_within_gap[b];
          worst_within_block = n;
          worst_within_job = j;
        end
        b++;
      end
      within_all += within_sum;
      phases = "";
      for (int q = 0; q < PRIMING_PHASES; q++) begin
        if (q > 0) phases = {phases, ", "};
        phases = {phases, $sformatf("%0d", int'(priming_in[j][q] - first_out_cycle))};
      end
      $display("THROUGHPUT job %0d: idle %0d cycles before its blocks, %0d within; input stalls %0d cycles in its priming phases, %0d after; priming phases 1 to 4 taken by %s; block (0,0) starts at +%0d, (0,1) ends at +%0d, (0,2) starts at +%0d",
               j, before_sum, within_sum, stall_priming[j], stall_rest[j], phases,
               block_first_cycle[first_block] - first_out_cycle, block_last_cycle[first_block + 1] - first_out_cycle,
               block_first_cycle[first_block + 2] - first_out_cycle);
    end
    if (b != block_index) fail($sformatf("throughput: %0d blocks output, the jobs hold %0d", block_index, b));
    // Blocks given as job, k, j; -1 where no block idles
    $display("THROUGHPUT worst idle %0d cycles before job %0d block (%0d,%0d), worst gap within a block %0d cycles in job %0d block (%0d,%0d), %0d cycles within blocks in all",
             worst_gap, worst_job, worst_job < 0 ? -1 : worst_block / 4, worst_job < 0 ? -1 : worst_block % 4,
             worst_within, worst_within_job, worst_within_job < 0 ? -1 : worst_within_block / 4,
             worst_within_job < 0 ? -1 : worst_within_block % 4, within_all);
    $display("FIGURE cycles_per_block %0.3f", per_block_cycles);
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

  // Whole case at full rate or with random gaps and stalls. A later case of
  // the run starts again from both resets.
  task automatic run_case(input string name, input bit later, input int gap_percent, input int stall_percent,
                          input bit per_block, input bit watch_cadence);
    logic [31:0] status;
    bit          cadence_seen;
    load_case(name);
    if (later) begin
      @(negedge core_clk);
      axil_monitor_on    = 1'b0;
      first_in_cycle     = -1;
      first_out_cycle    = -1;
      last_out_cycle     = -1;
      out_taken          = 0;
      held_count         = 0;
      irq_status_cleared = '0;
    end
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
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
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

    // CAD_CLEAR reads zero and holds one request a channel, shown in CH_STATUS[5]
    reg_write(ADDR_CAD_CLEAR, 32'h0000_FFFF, 4'h0);
    reg_write(ADDR_CAD_CLEAR, 32'hFFFF_0000);
    reg_write(ADDR_CAD_CLEAR, 32'h0000_FF00, 4'hD);
    reg_write(ADDR_CAD_CLEAR, 32'h0000_0000);
    for (int c = 0; c < 16; c++)
      reg_expect(ADDR_CH_STATUS + 12'(4 * c), 32'h0, "no request from CAD_CLEAR zeros, bits 31:16 or strobes low");
    reg_write(ADDR_CAD_CLEAR, 32'h0000_FFFF, 4'h2);
    reg_expect(ADDR_CAD_CLEAR, 32'h0, "CAD_CLEAR reads zero");
    reg_write(ADDR_CAD_CLEAR | 12'h3, 32'h0000_0021, 4'h1);
    reg_write(ADDR_CAD_CLEAR, 32'h0000_0001);
    for (int c = 0; c < 16; c++)
      reg_expect(ADDR_CH_STATUS + 12'(4 * c), (c >= 8 || c == 0 || c == 5) ? STATUS_HELD : 32'h0,
                 "CAD_CLEAR request held with no job");
    reg_expect(ADDR_CAD_CLEAR, 32'h0, "CAD_CLEAR reads zero with requests held");

    // Registers keep their values across a core reset, which drops the requests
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
    for (int c = 0; c < 16; c++)
      reg_expect(ADDR_CH_STATUS + 12'(4 * c), 32'h0, "CAD_CLEAR requests after core reset");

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
    if (status[31:4] != 0) fail($sformatf("IRQ_STATUS reserved bits set (0x%08h)", status));
    if (status[IRQ_CLEAR_TAKEN]) fail("CLEAR_TAKEN set in a run with no cadence clear");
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

  // --------------------------------------------------------------------------
  // Cadence clear
  // --------------------------------------------------------------------------

  // CADENCE_CHANGE events counted by a process of its own, which clears each
  // one it sees. Events of the clear runs lie at least a block slot apart.
  bit poll_on             = 1'b0;
  bit poll_active         = 1'b0;
  int cadence_events_seen = 0;

  task automatic cadence_poll();
    logic [31:0] status;
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[IRQ_CADENCE_CHANGE]) begin
      cadence_events_seen++;
      reg_write(ADDR_IRQ_STATUS, 32'h0000_0004);
    end
  endtask

  initial begin : cadence_poller
    forever begin
      @(posedge axil_clk);
      if (poll_on) begin
        poll_active = 1'b1;
        cadence_poll();
        poll_active = 1'b0;
        repeat (2) @(posedge axil_clk);
      end
    end
  end

  task automatic poll_pause();
    poll_on = 1'b0;
    while (poll_active) @(negedge core_clk);
  endtask

  // The slave holds both write halves from the handshake edge and performs
  // the write in the axil_clk cycle after it, so W1 and W2 are one and two
  // core edges after the handshake. s_axil_bvalid then rises at W2.
  localparam longint WRITE_DELAY = 2;
  longint write_delay = WRITE_DELAY;

  task automatic check_write_timing();
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    $display("write timing: both halves taken at core edge %0d, s_axil_bvalid launched at %0d, W1 and W2 %0d and %0d core edges after the handshake",
             write_taken_core, write_launch_core, write_delay - 1, write_delay);
    if (write_launch_core - write_taken_core != WRITE_DELAY)
      fail($sformatf("s_axil_bvalid launched %0d core edges after the write handshake, not in the cycle after the write",
                     write_launch_core - write_taken_core));
  endtask

  task automatic clear_write(input logic [31:0] value, input logic [3:0] strb = 4'hF);
    reg_write(ADDR_CAD_CLEAR, value, strb);
    for (int c = 0; c < 16; c++)
      if (value[c] && strb[c / 8]) clear_held_expect[c] = 1'b1;
  endtask

  // Write placed so that its W2 is core edge w2
  task automatic reg_write_at(input logic [11:0] addr, input logic [31:0] value, input longint w2);
    longint      taken;
    bit          completed;
    logic [31:0] unused;
    taken = w2 - write_delay;
    do @(negedge core_clk); while (core_cycle < taken - 2);
    if (core_cycle != taken - 2 || axil_clk !== 1'b1)
      fail($sformatf("bench: write of 0x%03h for W2 at core edge %0d planned too late", addr, w2));
    axil_request(1'b0, 12'h000, unused, 1'b1, addr, value, 4'hF, 0, 0, 0, 0, 0, 1'b0, completed);
    if (!completed || write_taken_core != taken || write_launch_core != w2)
      fail($sformatf("bench: write of 0x%03h taken at core edge %0d with W2 at %0d, planned %0d and %0d",
                     addr, write_taken_core, write_launch_core, taken, w2));
  endtask

  task automatic clear_write_at(input logic [31:0] value, input longint w2);
    reg_write_at(ADDR_CAD_CLEAR, value, w2);
  endtask

  // Held-bit mismatches are counted apart, so that the run goes on to check
  // the outputs and field ends, and fails at its end
  int held_errors = 0;

  task automatic held_expect(input int channel, input bit held, input string what);
    logic [31:0] got;
    reg_read(ADDR_CH_STATUS + 12'(4 * channel), got);
    if (got[5] !== held) begin
      held_errors++;
      $display("MISMATCH register 0x%03h (CH_STATUS[5] of channel %0d, %s): expected %0d got 0x%08h",
               ADDR_CH_STATUS + 12'(4 * channel), channel, what, held, got);
    end
  endtask

  function automatic int clear_placement(input int r, input bit idle_only);
    return idle_only ? CLEAR_IDLE : clear_kind(r);
  endfunction

  // Job whose first beat the bench holds back for a record, or the job whose
  // sampling beat the write follows
  function automatic int clear_held_job(input int r, input int kind);
    return (kind == CLEAR_W1 || kind == CLEAR_AFTER) ? channel_job_before(clear_job(r), 1'b1) : clear_job(r);
  endfunction

  function automatic bit clear_due(input int r, input int kind);
    int earlier;
    int job;
    if (kind == CLEAR_FIELD || kind == CLEAR_REPEAT) begin
      earlier = channel_job_before(clear_job(r), 1'b0);
      return source_index >= int'(job_first_in[earlier]) + int'(job_first_in[earlier + 1] - job_first_in[earlier]) / 2;
    end
    job = clear_held_job(r, kind);
    if (kind == CLEAR_AFTER) return job_accept_cycle[job] >= 0;
    return expect_index >= int'(job_first_out[job]) && source_index == int'(job_first_in[job]);
  endfunction

  // Sampling beat of the held job on W1 or W2 of the write. The first beat
  // is presented only after every earlier output beat has been taken and 100
  // more cycles, so no beat waits in the input register and the previous
  // job has finished reading its windows. The loader is then free, and takes
  // the beat at the core edge after its handshake.
  task automatic clear_aligned(input int r, input bit at_w2);
    int     job;
    int     channel;
    longint w2;
    longint sample;
    channel = clear_channel(r);
    job = clear_held_job(r, at_w2 ? CLEAR_W2 : CLEAR_W1);
    repeat (100) @(posedge core_clk);
    if (s_axis_tready !== 1'b1) fail("bench: s_axis_tready low with the stream stopped ahead of a field start");
    if (expect_index != int'(job_first_out[job]) || m_axis_tvalid !== 1'b0)
      fail($sformatf("bench: output of an earlier job pending ahead of the sampling beat of job %0d", job));
    poll_pause();
    @(negedge core_clk);
    w2 = core_cycle + 12 + (axil_clk === 1'b1 ? 0 : 1);
    sample = at_w2 ? w2 : w2 - 1;
    held_release[r] = sample - 1;
    clear_write_at(32'(1) << channel, w2);
    if (job_accept_cycle[job] != sample - 1)
      fail($sformatf("bench: first beat of job %0d taken at s_axis at core edge %0d, planned %0d",
                     job, job_accept_cycle[job], sample - 1));
    clear_held_expect[channel] = !at_w2;
    if (at_w2) clear_take_job[channel] = -1;
    $display("clear %0d: CAD_CLEAR write with W1 at core edge %0d and W2 at %0d, first beat of job %0d at s_axis at %0d, sampling beat at %0d (%s)",
             r, w2 - 1, w2, job, sample - 1, sample, at_w2 ? "W2" : "W1");
    poll_on = 1'b1;
  endtask

  // Register reset with a request held; a write in the reset is refused, one
  // in the first cycle after it is taken at E5
  task automatic clear_register_reset(input int channel);
    bit          completed;
    logic [31:0] unused;
    longint      assert_edge;
    longint      release_edge;
    poll_pause();
    cadence_poll();
    axil_sync();
    axil_rst_n = 1'b0;
    axil_monitor_on = 1'b0;
    assert_edge = axil_cycle;
    while (axil_cycle < assert_edge + 3) @(posedge axil_clk);
    @(negedge core_clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = ADDR_CAD_CLEAR;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = 32'(1) << (channel + 1);
    s_axil_wstrb   = 4'hF;
    s_axil_bready  = 1'b1;
    for (int k = 4; k < 16; k++) begin
      @(posedge axil_clk);
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0)
        fail($sformatf("CAD_CLEAR write taken at axil edge E%0d of a register reset", k));
    end
    @(negedge core_clk);
    axil_idle();
    axil_sync();
    axil_rst_n = 1'b1;
    release_edge = axil_cycle;
    @(posedge axil_clk);
    @(negedge core_clk);
    axil_request(1'b0, 12'h000, unused, 1'b1, ADDR_CAD_CLEAR, 32'(1) << (channel + 2), 4'hF, 0, 0, 0, 0, 0, 1'b0, completed);
    if (!completed || aw_edge != release_edge + 5 || w_edge != release_edge + 5)
      fail($sformatf("CAD_CLEAR write presented after register reset release taken at E%0d and E%0d, not E5",
                     aw_edge - release_edge, w_edge - release_edge));
    clear_held_expect[channel + 2] = 1'b1;
    axil_monitor_restart();
    status_expect(channel, field_ends[FIELD_WORDS * (field_next - 1) + 5], -1, 32'h0, "request kept across a register reset");
    status_expect(channel + 1, 32'h0, -1, 32'h0, "CAD_CLEAR write presented during a register reset");
    status_expect(channel + 2, 32'h0, -1, 32'h0, "CAD_CLEAR write in the first cycle after a register reset");
    configure_case();
    poll_on = 1'b1;
  endtask

  task automatic clear_act(input int r, input int kind, input bit register_reset);
    int channel;
    int job;
    channel = clear_channel(r);
    job = clear_job(r);
    case (kind)
      CLEAR_W1, CLEAR_W2: begin
        clear_aligned(r, kind == CLEAR_W2);
        held_expect(channel, kind == CLEAR_W1, kind == CLEAR_W1 ? "write seen at the W1 sampling beat, held at W2"
                                                                 : "write taken at the W2 sampling beat");
        return;
      end
      CLEAR_IDLE: begin
        repeat (200) @(posedge core_clk);
        clear_write(32'(1) << channel);
        for (int k = 0; k < 4; k++) begin
          held_expect(channel, 1'b1, "request with no job in progress");
          repeat (100) @(posedge axil_clk);
        end
        if (register_reset) clear_register_reset(channel);
      end
      CLEAR_AFTER: begin
        // The earlier field start's first beat may still wait in the input
        // register, so either field start may take the write. The sink holds
        // that job's first output beat, which follows its take, while the
        // held bit tells which one did.
        job = clear_held_job(r, kind);
        sink_hold_index = int'(job_first_out[job]);
        clear_write(32'(1) << channel);
        $display("clear %0d: CAD_CLEAR written for channel %0d with W2 at core edge %0d, after the first beat of job %0d at s_axis at %0d, before its first output beat",
                 r, channel, write_launch_core, job, job_accept_cycle[job]);
        if (expect_index >= int'(job_first_out[job]))
          fail($sformatf("bench: CAD_CLEAR write after job %0d had begun its output", job));
        clear_either(r, job);
        return;
      end
      CLEAR_REPEAT: begin
        clear_write(32'(1) << channel);
        held_expect(channel, 1'b1, "after the first of three writes");
        clear_write(32'hFFFF_0000 | (32'(1) << channel));
        clear_write(32'(1) << channel, 4'(1 << (channel / 8)));
      end
      default: clear_write(32'(1) << channel);
    endcase
    held_expect(channel, 1'b1, "request ahead of the channel's field start");
    $display("clear %0d: CAD_CLEAR written for channel %0d ahead of job %0d (placement %0d)", r, channel, job, kind);
    held_release[r] = 0;
  endtask

  // Which field start took a write in the take window
  task automatic clear_either(input int r, input int job);
    logic [31:0] got;
    int          channel;
    channel = clear_channel(r);
    while (!(expect_index == sink_hold_index && m_axis_tvalid === 1'b1)) @(posedge core_clk);
    reg_read(ADDR_CH_STATUS + 12'(4 * channel), got);
    if (got[5] === 1'b0) begin
      load_other(sink_hold_index);
      clear_held_expect[channel] = 1'b0;
      clear_take_job[channel] = -1;
    end else if (got[5] !== 1'b1) begin
      fail($sformatf("CH_STATUS of channel %0d reads 0x%08h at the first output beat of job %0d", channel, got, job));
    end
    $display("clear %0d: CH_STATUS[5] reads %0d at the first output beat of job %0d, the write is taken by job %0d",
             r, got[5], job, clear_job(r));
    if (clear_job(r) != (got[5] ? channel_field_start_after(job) : job))
      fail($sformatf("bench: clear record %0d names job %0d", r, clear_job(r)));
    sink_hold_index = -1;
  endtask

  // The held bit after the take: with the loader free at once after the
  // sampling beat, otherwise from the job's first output beat
  function automatic bit clear_taken_due(input int r, input int kind);
    int job;
    job = clear_job(r);
    if (job_accept_cycle[job] < 0) return 1'b0;
    if (kind == CLEAR_IDLE) return core_cycle > job_accept_cycle[job] + 1;
    return expect_index > int'(job_first_out[job]);
  endfunction

  task automatic clear_taken_check(input int r, input int kind);
    int channel;
    channel = clear_channel(r);
    if (kind == CLEAR_IDLE) begin
      clear_held_expect[channel] = 1'b0;
      clear_take_job[channel] = -1;
    end
    held_expect(channel, 1'b0, kind == CLEAR_IDLE ? "request taken at the sampling beat, loader free"
                                                   : "request taken, read after the job's first output beat");
  endtask

  // Every field start of a channel with clears is read after its first two
  // blocks: cleared where the model takes a request, else as at the end of
  // the channel's previous field. Cleared fields are counted.
  int mid_cleared = 0;

  function automatic bit clear_channel_used(input int channel);
    for (int r = 0; r < clear_count; r++)
      if (clear_channel(r) == channel) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int field_end_before(input int job);
    int found;
    found = -1;
    for (int n = 0; n < field_count; n++)
      if (field_job(n) < job && job_flags[field_job(n)][3:0] == job_flags[job][3:0]) found = n;
    return found;
  endfunction

  function automatic bit mid_due(input int job);
    return job < job_count && expect_index >= int'(job_first_out[job]) + 512;
  endfunction

  function automatic int mid_after(input int job);
    for (int j = job + 1; j < job_count; j++)
      if (job_flags[j][4] && clear_channel_used(int'(job_flags[j][3:0])) && field_end_before(j) >= 0) return j;
    return job_count;
  endfunction

  task automatic clear_mid_check(input int job);
    int          channel;
    int          last;
    int          previous;
    logic [31:0] expected;
    channel = int'(job_flags[job][3:0]);
    previous = field_end_before(job);
    last = job;
    while (!job_flags[last][5] || job_flags[last][3:0] != job_flags[job][3:0]) last++;
    expected = job_take[job] >= 0 ? clear_status(job_take[job]) : field_ends[FIELD_WORDS * previous + 5];
    if (field_next <= previous)
      fail($sformatf("bench: field end %0d not read ahead of the mid-field read of job %0d", previous, job));
    status_expect(channel, expected, -1, 32'h0,
                  $sformatf("in the field that job %0d starts, after its first two blocks (%s)", job,
                            job_take[job] >= 0 ? "cleared" : "not cleared"));
    if (job_take[job] >= 0) mid_cleared++;
    if (expect_index >= int'(job_first_out[last + 1]) - 192)
      fail($sformatf("bench: CH_STATUS of job %0d read after the field's last block started", job));
  endtask

  task automatic run_clear(input string name, input bit idle_only, input bit register_reset);
    int r_next;
    int r_taken;
    int mid_job;
    int kind;
    int job;
    int earlier;
    load_case(name);
    if (clear_count < 1) fail($sformatf("case %s holds no cadence clear", name));
    power_on();
    configure_case();
    check_write_timing();
    held_count = clear_count;
    for (int r = 0; r < clear_count; r++) begin
      job = clear_held_job(r, clear_placement(r, idle_only));
      if (job < 0) fail($sformatf("case %s: clear %0d has no earlier field start of its channel", name, r));
      held_beat[r] = clear_placement(r, idle_only) == CLEAR_AFTER ? -1 : int'(job_first_in[job]);
      held_release[r] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    held_errors = 0;
    cadence_events_seen = 0;
    poll_on = 1'b1;
    stream_begin(0);
    field_next = 0;
    r_next = 0;
    r_taken = 0;
    mid_cleared = 0;
    mid_job = mid_after(-1);
    while (expect_index < expect_end) begin
      if (field_ended(field_next)) begin
        check_field_end(field_next);
        field_next++;
      end else if (r_next < clear_count && clear_due(r_next, clear_placement(r_next, idle_only))) begin
        clear_act(r_next, clear_placement(r_next, idle_only), register_reset);
        r_next++;
      end else if (r_taken < r_next && clear_placement(r_taken, idle_only) == CLEAR_W2) begin
        r_taken++;
      end else if (r_taken < r_next && clear_taken_due(r_taken, clear_placement(r_taken, idle_only))) begin
        clear_taken_check(r_taken, clear_placement(r_taken, idle_only));
        r_taken++;
      end else if (mid_due(mid_job)) begin
        clear_mid_check(mid_job);
        mid_job = mid_after(mid_job);
      end else begin
        @(posedge core_clk);
      end
    end
    stream_finish();
    while (field_next < field_count) begin
      check_field_end(field_next);
      field_next++;
    end
    if (r_next != clear_count || r_taken != clear_count || mid_job != job_count)
      fail("bench: not every clear was placed and checked");
    $display("cleared fields: %0d read in the cleared state, %0d clears in the model", mid_cleared, clear_count);
    if (mid_cleared != clear_count) fail("bench: a cleared field was not read");

    // Jobs back to back in the runs of one channel: the take came before the
    // last output of the field before
    for (int r = 0; r < clear_count; r++) begin
      kind = clear_placement(r, idle_only);
      job = clear_job(r);
      earlier = channel_job_before(job, 1'b0);
      $display("clear %0d: first beat of job %0d at s_axis at core edge %0d, job %0d before it output its last beat at %0d",
               r, job, job_accept_cycle[job], earlier, job_last_out_cycle[earlier]);
      if (kind == CLEAR_FIELD && job_accept_cycle[job] >= job_last_out_cycle[earlier])
        fail($sformatf("bench: job %0d was not taken before the previous job of its channel ended", job));
    end

    repeat (200) @(posedge axil_clk);
    poll_pause();
    cadence_poll();
    $display("CADENCE_CHANGE events: %0d seen, %0d in the model", cadence_events_seen, cadence_events_expect);
    if (cadence_events_seen != cadence_events_expect)
      fail($sformatf("CADENCE_CHANGE seen %0d times, the model raises it %0d times", cadence_events_seen, cadence_events_expect));
    irq_status_cleared = 32'h0000_0004;
    check_case_registers();
    print_figures(1'b0);
    $display("run %s: %0d clears, %0d field ends, %0d output beats compared", test_name, clear_count, field_count, out_taken);
    if (held_errors > 0) fail($sformatf("%0d CH_STATUS[5] mismatches, listed above", held_errors));
  endtask

  // Requests and core resets: dropped at a reset, not held from a write in
  // it, held after it when W2 is at E4 or later
  task automatic clear_core_resets();
    longint assert_cycle;
    longint release_cycle;
    longint after_axil;
    longint w2;
    int     channel;
    clear_write(32'h0000_0008);
    status_expect(3, 32'h0, -1, 32'h0, "request of a channel with no jobs");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    assert_cycle = core_cycle;
    while (core_cycle < assert_cycle + 6) @(posedge core_clk);
    for (int c = 0; c < 16; c++) clear_held_expect[c] = 1'b0;
    reg_write(ADDR_CAD_CLEAR, 32'h0000_0010);
    reg_expect(ADDR_CH_STATUS + 12'h10, 32'h0, "core status during a core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    while (core_cycle < release_cycle + 8) @(posedge core_clk);
    for (int c = 0; c < 5; c++)
      reg_expect(ADDR_CH_STATUS + 12'(4 * c), 32'h0, "requests after a core reset, and a write during it");

    for (int trial = 0; trial < 2; trial++) begin
      channel = 5 + trial;
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (12) @(posedge core_clk);
      for (int c = 0; c < 16; c++) clear_held_expect[c] = 1'b0;
      @(negedge core_clk);
      while (axil_clk !== 1'b1) @(negedge core_clk);
      after_axil = core_cycle;
      w2 = after_axil + 4 + write_delay;
      // Released after core edge w2 - 4 + trial, so that W2 is E4 or E3
      fork
        clear_write_at(32'(1) << channel, w2);
        begin
          while (core_cycle < w2 - 4 + trial) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
          release_cycle = core_cycle;
        end
      join
      $display("core reset released after core edge %0d, CAD_CLEAR write for channel %0d with W2 at core edge %0d (E%0d)",
               release_cycle, channel, w2, w2 - release_cycle);
      if (w2 - release_cycle != 4 - trial) fail("bench: CAD_CLEAR write not placed at E4 or E3 of the release");
      clear_held_expect[channel] = trial == 0;
      while (core_cycle < release_cycle + 8) @(posedge core_clk);
      status_expect(5, 32'h0, -1, 32'h0, trial == 0 ? "write with W2 at E4 after a core reset" : "after the next core reset");
      status_expect(6, 32'h0, -1, 32'h0, "write with W2 at E3 after a core reset");
    end
    if (register_errors > 0) fail($sformatf("%0d register mismatches, listed above", register_errors));
  endtask

  // ==========================================================================
  // Taken clear interrupt
  // ==========================================================================

  // Registers, field ends and clears of a case that shares the stream of
  // the case loaded before it
  task automatic load_variant(input string name);
    string       dir;
    logic [31:0] cfg [16];
    dir = {case_root, "/", name};
    need_file({dir, "/cfg.hex"});
    need_file({dir, "/regs.hex"});
    need_file({dir, "/fields.hex"});
    for (int i = 0; i < 16; i++) cfg[i] = '1;
    $readmemh({dir, "/cfg.hex"}, cfg);
    for (int i = 0; i < 11; i++)
      if (cfg[i] != case_cfg[i]) fail($sformatf("%s: cfg.hex word %0d differs from case %s", dir, i, case_name));
    if (cfg[11] == 32'd0 || cfg[11] > CLEARS_MAX || cfg[13] != 32'd0 || cfg[14] != 32'd0 || cfg[15] != 32'd0)
      fail($sformatf("%s: cfg.hex words 11 and 13 to 15 do not fit the bench", dir));
    for (int i = 0; i < 2 * CHECKS_MAX; i++) reg_checks[i] = '1;
    for (int i = 0; i < FIELD_WORDS * FIELDS_MAX; i++) field_ends[i] = '1;
    $readmemh({dir, "/regs.hex"}, reg_checks);
    $readmemh({dir, "/fields.hex"}, field_ends);
    if ((field_count < FIELDS_MAX && field_ends[FIELD_WORDS * field_count] != 32'hFFFF_FFFF) ||
        field_ends[FIELD_WORDS * field_count - 1] == 32'hFFFF_FFFF ||
        reg_checks[2 * check_count - 1] == 32'hFFFF_FFFF)
      fail($sformatf("%s: fields.hex or regs.hex does not fit case %s", dir, case_name));
    clear_count = int'(cfg[11]);
    cadence_events_expect = int'(cfg[12]);
    load_clears(dir);
    $display("case %s with the requests of %s: %0d clears", case_name, name, clear_count);
  endtask

  function automatic bit taken_due(input int r);
    return expect_index >= int'(job_first_out[clear_job(r)]) && source_index == int'(job_first_in[clear_job(r)]);
  endfunction

  // Request of a stopped channel taken at a planned sampling beat. The core
  // holds the event for the two core edges after the beat, so an even beat
  // is captured at the next core edge and an odd one at the edge after. A
  // W1C of CLEAR_TAKEN is performed at the capturing edge (w1c 0), at the
  // axil_clk edge after it (w1c 2), or not at all (w1c -1).
  task automatic taken_at(input int r, input int parity, input int w1c, input logic [3:0] enable);
    int          job;
    int          channel;
    longint      sample;
    longint      capture;
    logic [31:0] status;
    job = clear_job(r);
    channel = clear_channel(r);
    repeat (100) @(posedge core_clk);
    if (s_axis_tready !== 1'b1 || expect_index != int'(job_first_out[job]) || m_axis_tvalid !== 1'b0)
      fail($sformatf("bench: stream not stopped ahead of the sampling beat of job %0d", job));
    reg_write(ADDR_IRQ_ENABLE, {28'd0, enable});
    clear_write(32'(1) << channel);
    held_expect(channel, 1'b1, "request ahead of its take");
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[IRQ_CLEAR_TAKEN] !== 1'b0 || status[IRQ_CADENCE_CHANGE] !== 1'b0)
      fail($sformatf("IRQ_STATUS 0x%01h ahead of the take of job %0d", status[3:0], job));

    @(negedge core_clk);
    sample = core_cycle + 12;
    if (sample % 2 != longint'(parity)) sample++;
    capture = sample % 2 == 0 ? sample + 1 : sample + 2;
    held_release[r] = sample - 1;
    fork
      if (w1c >= 0) reg_write_at(ADDR_IRQ_STATUS, 32'h0000_0008, capture + w1c);
      begin
        while (core_cycle < capture - 2) @(negedge core_clk);
        if (irq !== 1'b0) fail($sformatf("irq high ahead of core edge %0d, which captures CLEAR_TAKEN", capture));
        while (core_cycle < capture) @(negedge core_clk);
        if (irq !== enable[IRQ_CLEAR_TAKEN])
          fail($sformatf("irq %0d after core edge %0d, which captures CLEAR_TAKEN, with IRQ_ENABLE 0x%01h",
                         irq, capture, enable));
        while (core_cycle < capture + 2) @(negedge core_clk);
        if (irq !== (enable[IRQ_CLEAR_TAKEN] && w1c != 2))
          fail($sformatf("irq %0d one axil_clk cycle after CLEAR_TAKEN was captured, W1C at %0d", irq, capture + w1c));
      end
    join
    if (job_accept_cycle[job] != sample - 1)
      fail($sformatf("bench: first beat of job %0d taken at s_axis at core edge %0d, planned %0d",
                     job, job_accept_cycle[job], sample - 1));

    clear_held_expect[channel] = 1'b0;
    clear_take_job[channel] = -1;
    held_expect(channel, 1'b0, "request taken at the sampling beat");
    reg_read(ADDR_IRQ_STATUS, status);
    $display("clear %0d: sampling beat of job %0d at core edge %0d, CLEAR_TAKEN captured at %0d, %s, IRQ_ENABLE 0x%01h, IRQ_STATUS 0x%01h",
             r, job, sample, capture, w1c < 0 ? "no W1C" : $sformatf("W1C at %0d", capture + w1c), enable, status[3:0]);
    if (status[IRQ_CLEAR_TAKEN] !== (w1c != 2))
      fail($sformatf("CLEAR_TAKEN reads %0d after a take with W1C at %0d", status[IRQ_CLEAR_TAKEN], capture + w1c));
    if (status[IRQ_CADENCE_CHANGE] !== 1'b0) fail("CADENCE_CHANGE set by the clear of an unlocked channel");
    if (irq !== (status[IRQ_CLEAR_TAKEN] & enable[IRQ_CLEAR_TAKEN]))
      fail($sformatf("irq %0d with IRQ_STATUS 0x%01h and IRQ_ENABLE 0x%01h", irq, status[3:0], enable));
  endtask

  task automatic taken_clear_bit();
    logic [31:0] status;
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0008);
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[IRQ_CLEAR_TAKEN] !== 1'b0) fail("CLEAR_TAKEN not cleared by its W1C");
    if (irq !== 1'b0) fail("irq high after CLEAR_TAKEN was cleared");
  endtask

  task automatic taken_stream_begin();
    held_count = clear_count;
    for (int r = 0; r < clear_count; r++) begin
      held_beat[r] = int'(job_first_in[clear_job(r)]);
      held_release[r] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    stream_begin(0);
    field_next = 0;
  endtask

  task automatic taken_stream_end();
    stream_finish();
    while (field_next < field_count) begin
      check_field_end(field_next);
      field_next++;
    end
    check_case_registers();
    print_figures(1'b0);
    $display("run %s: %0d clears taken, %0d field ends, %0d output beats compared", test_name, clear_count,
             field_count, out_taken);
    if (held_errors > 0) fail($sformatf("%0d CH_STATUS[5] mismatches, listed above", held_errors));
  endtask

  // A take at each field start of an unlocked channel: captured on either
  // axil_clk phase with a W1C at the capturing edge or the next, masked,
  // and left set for the final registers
  task automatic run_taken();
    int r_next;
    load_case("reset");
    load_variant("clear_taken");
    if (clear_count != 6) fail("case clear_taken does not hold six takes");
    power_on();
    configure_case();
    held_errors = 0;
    taken_stream_begin();
    r_next = 0;
    while (expect_index < expect_end) begin
      if (field_ended(field_next)) begin
        check_field_end(field_next);
        field_next++;
      end else if (r_next < clear_count && taken_due(r_next)) begin
        taken_at(r_next, r_next % 2, r_next < 2 ? 0 : r_next < 4 ? 2 : -1, r_next == 4 ? 4'h0 : 4'h8);
        if (r_next == 4) begin
          reg_write(ADDR_IRQ_ENABLE, 32'h0000_0008);
          if (irq !== 1'b1) fail("irq low once CLEAR_TAKEN, set while masked, was enabled");
        end
        if (r_next + 1 < clear_count) taken_clear_bit();
        r_next++;
      end else begin
        @(posedge core_clk);
      end
    end
    if (r_next != clear_count) fail("bench: not every take was placed");
    taken_stream_end();
  endtask

  // A request held across a core reset, takes one core edge before E1 of a
  // core reset's assertion on both phases and after its release, and a take
  // whose event is captured at E4 of a register reset's assertion. The
  // first take's bit stays set into that reset.
  task automatic run_taken_resets();
    int          r_next;
    longint      sample;
    longint      release_cycle;
    logic [31:0] status;
    load_case("reset");
    load_variant("taken_resets");
    if (clear_count != 3 || clear_job(0) != 0) fail("case taken_resets does not hold three takes from job 0");
    power_on();
    configure_case();
    held_errors = 0;
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0008);

    // Request held across a core reset
    clear_write(32'h0000_0001);
    held_expect(0, 1'b1, "request ahead of a core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    clear_held_expect[0] = 1'b0;
    while (core_cycle < release_cycle + 8) @(posedge core_clk);
    held_expect(0, 1'b0, "request held across a core reset");
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[3:0] !== 4'h0 || irq !== 1'b0)
      fail($sformatf("IRQ_STATUS 0x%01h, irq %0d after a core reset that dropped a request", status[3:0], irq));

    // Take at the core edge before E1, with the next beat held back
    for (int trial = 0; trial < 2; trial++) begin
      held_count = 2;
      held_beat[0] = 0;
      held_beat[1] = 1;
      held_release[0] = 64'h7FFF_FFFF_FFFF_FFFF;
      held_release[1] = 64'h7FFF_FFFF_FFFF_FFFF;
      stream_begin(0);
      repeat (20) @(posedge core_clk);
      clear_write(32'h0000_0001);
      @(negedge core_clk);
      sample = core_cycle + 12;
      if (sample % 2 != longint'(trial)) sample++;
      held_release[0] = sample - 1;
      while (core_cycle < sample) @(negedge core_clk);
      core_rst_n = 1'b0;
      if (job_accept_cycle[0] != sample - 1)
        fail($sformatf("bench: first beat of job 0 taken at s_axis at core edge %0d, planned %0d",
                       job_accept_cycle[0], sample - 1));
      repeat (12) @(posedge core_clk);
      source_on = 1'b0;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      release_cycle = core_cycle;
      clear_held_expect[0] = 1'b0;
      clear_take_job[0] = -1;
      while (core_cycle < release_cycle + 8) @(posedge core_clk);
      reg_read(ADDR_IRQ_STATUS, status);
      $display("take at core edge %0d, E1 of a core reset's assertion at %0d: IRQ_STATUS 0x%01h, irq %0d",
               sample, sample + 1, status[3:0], irq);
      if (status[3:0] !== 4'h8 || irq !== 1'b1)
        fail($sformatf("IRQ_STATUS 0x%01h, irq %0d after a take at the core edge before E1 of a core reset",
                       status[3:0], irq));
      held_expect(0, 1'b0, "request taken ahead of a core reset");
      taken_clear_bit();
    end

    // The stream from its start, with its takes
    taken_stream_begin();
    r_next = 0;
    while (expect_index < expect_end) begin
      if (field_ended(field_next)) begin
        check_field_end(field_next);
        field_next++;
      end else if (r_next < clear_count && taken_due(r_next)) begin
        if (r_next != 1) begin
          taken_at(r_next, r_next / 2, -1, 4'h8);
        end else begin
          taken_register_reset(r_next);
        end
        r_next++;
      end else begin
        @(posedge core_clk);
      end
    end
    if (r_next != clear_count) fail("bench: not every take was placed");
    taken_stream_end();
  endtask

  // A request written ahead of a field's second tile, whose first beat
  // must not set CLEAR_TAKEN, and taken by the next field start
  task automatic run_taken_tiles();
    int          r_next;
    int          tile_job;
    bit          written;
    logic [31:0] status;
    load_case("texture");
    load_variant("taken_tiles");
    if (clear_count != 1 || clear_job(0) < 2 || job_flags[clear_job(0) - 1][4] || job_flags[clear_job(0) - 1][3:0] != 4'(clear_channel(0)))
      fail("case taken_tiles does not hold one take after a tile of its channel without field_start");
    power_on();
    configure_case();
    held_errors = 0;
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0008);
    tile_job = clear_job(0) - 1;
    held_count = 2;
    held_beat[0] = int'(job_first_in[clear_job(0)]);
    held_beat[1] = int'(job_first_in[tile_job]);
    held_release[0] = 64'h7FFF_FFFF_FFFF_FFFF;
    held_release[1] = 64'h7FFF_FFFF_FFFF_FFFF;
    stream_begin(0);
    field_next = 0;
    r_next = 0;
    written = 1'b0;
    while (expect_index < expect_end) begin
      if (field_ended(field_next)) begin
        check_field_end(field_next);
        field_next++;
      end else if (!written && expect_index >= int'(job_first_out[tile_job]) && source_index == int'(job_first_in[tile_job])) begin
        repeat (100) @(posedge core_clk);
        clear_write(32'(1) << clear_channel(0));
        held_release[1] = 0;
        while (job_accept_cycle[tile_job] < 0) @(posedge core_clk);
        repeat (8) @(posedge axil_clk);
        reg_read(ADDR_IRQ_STATUS, status);
        $display("request written ahead of job %0d, tile 1 of its field, taken at s_axis at core edge %0d: IRQ_STATUS 0x%01h",
                 tile_job, job_accept_cycle[tile_job], status[3:0]);
        if (status[IRQ_CLEAR_TAKEN] !== 1'b0 || irq !== 1'b0)
          fail("CLEAR_TAKEN set by the first beat of a job without field_start");
        held_expect(clear_channel(0), 1'b1, "request held across a job without field_start");
        written = 1'b1;
      end else if (r_next < clear_count && taken_due(r_next)) begin
        taken_at(r_next, 0, -1, 4'h8);
        r_next++;
      end else begin
        @(posedge core_clk);
      end
    end
    if (r_next != clear_count || !written) fail("bench: not every take was placed");
    taken_stream_end();
  endtask

  // Register reset asserted so that the take's event is captured at E4,
  // where the register logic enters reset: lost. The job samples the
  // configuration before E4 and the core takes the request.
  task automatic taken_register_reset(input int r);
    int          job;
    int          channel;
    longint      sample;
    longint      release_edge;
    logic [31:0] status;
    job = clear_job(r);
    channel = clear_channel(r);
    repeat (100) @(posedge core_clk);
    if (s_axis_tready !== 1'b1 || expect_index != int'(job_first_out[job]) || m_axis_tvalid !== 1'b0)
      fail($sformatf("bench: stream not stopped ahead of the sampling beat of job %0d", job));
    clear_write(32'(1) << channel);
    held_expect(channel, 1'b1, "request ahead of a register reset");
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[IRQ_CLEAR_TAKEN] !== 1'b1) fail("bench: CLEAR_TAKEN not set ahead of the register reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0008, "ahead of a register reset");
    axil_sync();
    axil_rst_n = 1'b0;
    axil_monitor_on = 1'b0;
    // E1 is the axil_clk edge two core edges on, E4 eight
    sample = core_cycle + 7;
    held_release[r] = sample - 1;
    while (core_cycle < sample) @(negedge core_clk);
    source_hold_field = 1'b1;
    if (job_accept_cycle[job] != sample - 1)
      fail($sformatf("bench: first beat of job %0d taken at s_axis at core edge %0d, planned %0d",
                     job, job_accept_cycle[job], sample - 1));
    $display("clear %0d: sampling beat of job %0d at core edge %0d, register reset asserted with E1 at %0d and E4 at %0d",
             r, job, sample, sample - 5, sample + 1);
    clear_held_expect[channel] = 1'b0;
    clear_take_job[channel] = -1;
    repeat (16) @(posedge axil_clk);
    axil_sync();
    axil_rst_n = 1'b1;
    release_edge = axil_cycle;
    while (axil_cycle < release_edge + 5) @(posedge axil_clk);
    axil_monitor_restart();
    if (irq !== 1'b0) fail("irq high after a register reset");
    reg_read(ADDR_IRQ_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("IRQ_STATUS 0x%08h after a take captured at E4 of a register reset", status));
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "reset value after a register reset");
    if (register_errors > 0) fail($sformatf("%0d register mismatches after a register reset, listed above", register_errors));
    held_expect(channel, 1'b0, "request taken as the register reset asserted");
    configure_case();
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0008);
    @(negedge core_clk);
    source_hold_field = 1'b0;
  endtask

  // ==========================================================================
  // Writes that meet a register reset
  // ==========================================================================

  // Placement of the write, by its AW and W handshake edge
  localparam int MEET_E2      = 0;
  localparam int MEET_E1      = 1;
  localparam int MEET_PENDING = 2;
  localparam int MEET_CONFIG  = 3;

  int meet_errors = 0;

  // One write placed against a register reset's assertion, counted in
  // core edges from E1: handshake at E2 (response ready high), at E1
  // (ready low from E1), or 30 core cycles before E1 (ready low, so the
  // response is pending at E1). The pin rises 16 axil_clk cycles after E1.
  // The port must stay quiet and show no response from E4 of the assertion
  // to E5 of the release. The first beat of clear record r's job is released
  // so that its sampling beat is the core edge sample_from_e1 after E1, and
  // the next field start is held from there until the configuration has
  // been written again.
  task automatic reset_meets_write(input int kind, input logic [11:0] addr, input logic [31:0] value,
                                   input int r, input int sample_from_e1);
    longint e1;
    longint handshake;
    longint release_edge;
    longint sample;
    axil_monitor_on = 1'b0;
    @(negedge core_clk);
    while (axil_clk !== 1'b1) @(negedge core_clk);
    e1 = core_cycle + 40;
    handshake = kind == MEET_E1 ? e1 : kind == MEET_PENDING ? e1 - 30 : e1 + 2;
    release_edge = e1 + 32;
    sample = e1 + sample_from_e1;
    if (r >= 0) held_release[r] = sample - 1;
    forever begin
      @(posedge core_clk);
      if (core_cycle == handshake && (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1))
        fail($sformatf("write of 0x%03h not taken at core edge %0d, E1 at %0d", addr, handshake, e1));
      if (kind == MEET_PENDING && core_cycle == e1 && s_axil_bvalid !== 1'b1)
        fail($sformatf("s_axil_bvalid low at E1 of a register reset, with the response to the write at core edge %0d not taken",
                       handshake));
      if ((core_cycle - e1) % 2 == 0 && core_cycle >= e1 + 6 && core_cycle <= release_edge + 10) begin
        if (s_axil_bvalid !== 1'b0)
          fail($sformatf("s_axil_bvalid high at axil edge E%0d of a register reset that met a write of 0x%03h",
                         (core_cycle - e1) / 2 + 1, addr));
        if (core_cycle <= release_edge + 8 && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0))
          fail($sformatf("AXI4-Lite write port ready at axil edge E%0d of a register reset", (core_cycle - e1) / 2 + 1));
      end
      if (core_cycle == release_edge + 10) break;
      @(negedge core_clk);
      if (core_cycle == e1 - 2) axil_rst_n = 1'b0;
      if (core_cycle == handshake - 2) begin
        s_axil_awaddr  = addr;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = value;
        s_axil_wstrb   = 4'hF;
        s_axil_wvalid  = 1'b1;
        s_axil_bready  = kind == MEET_E2 || kind == MEET_CONFIG;
      end
      if (core_cycle == handshake) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
      end
      if (r >= 0 && core_cycle == sample) source_hold_field = 1'b1;
      if (core_cycle == release_edge) axil_rst_n = 1'b1;
    end
    @(negedge core_clk);
    axil_idle();
    axil_monitor_restart();
    $display("register reset with E1 at core edge %0d and release after %0d: write of 0x%03h taken at %0d (E%0s)%s",
             e1, release_edge, addr, handshake, kind == MEET_PENDING ? "1 - 30 core cycles" : kind == MEET_E1 ? "1" : "2",
             r >= 0 ? $sformatf(", sampling beat of job %0d at %0d", clear_job(r), sample) : "");
    if (r >= 0 && job_accept_cycle[clear_job(r)] != sample - 1)
      fail($sformatf("bench: first beat of job %0d taken at s_axis at core edge %0d, planned %0d",
                     clear_job(r), job_accept_cycle[clear_job(r)], sample - 1));
  endtask

  // A CAD_CLEAR write taken by its field start around a register reset:
  // the job takes the one request, CH_STATUS[5] reads 0 once the job has
  // ended, and the channel's next field start takes nothing, so CLEAR_TAKEN
  // stays 0 after the reset has emptied IRQ_STATUS. A configuration write
  // at E2 leaves the reset value.
  task automatic reset_write_take(input int r, input int kind);
    int          job;
    int          channel;
    int          next;
    logic [31:0] status;
    job = r >= 0 ? clear_job(r) : -1;
    channel = r >= 0 ? clear_channel(r) : 0;
    next = r >= 0 ? channel_field_start_after(job) : -1;
    if (r >= 0) begin
      if (next < 0) fail($sformatf("case reset_writes: no field start of channel %0d after job %0d", channel, job));
      repeat (100) @(posedge core_clk);
      if (s_axis_tready !== 1'b1 || expect_index != int'(job_first_out[job]) || m_axis_tvalid !== 1'b0)
        fail($sformatf("bench: stream not stopped ahead of the sampling beat of job %0d", job));
      reg_expect(ADDR_CTRL, case_cfg[4], "MODE_FORCE 0 ahead of the register reset");
      held_expect(channel, 1'b0, "no request ahead of the write");
    end

    // Sampling beat at W2, E3 for a handshake at E2 and E2 for one at E1
    reset_meets_write(kind, kind == MEET_CONFIG ? ADDR_CAD_LOCK : ADDR_CAD_CLEAR,
                      kind == MEET_CONFIG ? 32'h0000_0301 : 32'(1) << channel, r,
                      kind == MEET_E2 ? 4 : kind == MEET_E1 ? 2 : -20);
    if (kind == MEET_CONFIG) begin
      reg_expect(ADDR_CAD_LOCK, reg_reset(ADDR_CAD_LOCK), "after a write taken at E2 of a register reset");
      return;
    end
    clear_take_job[channel] = -1;

    reg_expect(ADDR_IRQ_STATUS, 32'h0, "reset value after a register reset that met a write");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "reset value after a register reset that met a write");
    if (irq !== 1'b0) fail("irq high after a register reset");
    configure_case();
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0008);

    while (expect_index < int'(job_first_out[job + 1])) @(posedge core_clk);
    reg_read(ADDR_CH_STATUS + 12'(4 * channel), status);
    if (status[5] !== 1'b0) begin
      meet_errors++;
      $display("MISMATCH register 0x%03h (CH_STATUS[5] of channel %0d after job %0d, whose field start took the write met by the register reset): expected 0 got 0x%08h",
               ADDR_CH_STATUS + 12'(4 * channel), channel, job, status);
    end

    @(negedge core_clk);
    source_hold_field = 1'b0;
    while (expect_index <= int'(job_first_out[next])) @(posedge core_clk);
    repeat (8) @(posedge axil_clk);
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[IRQ_CLEAR_TAKEN] !== 1'b0 || irq !== 1'b0) begin
      meet_errors++;
      $display("MISMATCH register 0x%03h (IRQ_STATUS[3] after the field start of job %0d, the next of channel %0d): expected 0 got 0x%08h, irq %0d",
               ADDR_IRQ_STATUS, next, channel, status, irq);
    end
  endtask

  // Case reset_writes: takes at three field starts, each meeting a register
  // reset, then a configuration write at E2 of one
  task automatic run_reset_writes();
    int r_next;
    load_case("reset_writes");
    if (clear_count != 3) fail("case reset_writes does not hold three takes");
    power_on();
    configure_case();
    held_errors = 0;
    meet_errors = 0;
    field_end_late = 1'b1;
    taken_stream_begin();
    r_next = 0;
    while (expect_index < expect_end) begin
      if (field_ended(field_next)) begin
        check_field_end(field_next);
        field_next++;
      end else if (r_next < clear_count && taken_due(r_next)) begin
        reset_write_take(r_next, r_next == 0 ? MEET_E2 : r_next == 1 ? MEET_E1 : MEET_PENDING);
        r_next++;
      end else begin
        @(posedge core_clk);
      end
    end
    if (r_next != clear_count) fail("bench: not every take was placed");
    stream_finish();
    while (field_next < field_count) begin
      check_field_end(field_next);
      field_next++;
    end
    if (meet_errors > 0) fail($sformatf("%0d CLEAR_PENDING or CLEAR_TAKEN mismatches after register resets, listed above", meet_errors));

    // The takes ahead of the last register reset are lost with IRQ_STATUS
    irq_status_cleared = 32'h0000_0008;
    irq_enable_expect  = 8;
    check_case_registers();
    reset_write_take(-1, MEET_CONFIG);
    if (register_errors > 0) fail($sformatf("%0d register mismatches, listed above", register_errors));
    if (held_errors > 0) fail($sformatf("%0d CH_STATUS[5] mismatches, listed above", held_errors));
    print_figures(1'b0);
    $display("run %s: %0d takes around register resets, %0d field ends, %0d output beats compared", test_name,
             clear_count, field_count, out_taken);
  endtask

  // ==========================================================================
  // Restart between the tests of a run
  // ==========================================================================

  // Bench state of time zero, with the random sources seeded from +seed
  task automatic bench_defaults(input int seed);
    source_rng = xorshift(32'h1357_9BDF ^ 32'(seed));
    sink_rng   = xorshift(32'h2468_ACE1 ^ (32'(seed) << 7));
    for (int j = 0; j < JOBS_MAX; j++) begin
      idle_cycles[j] = 0;
      idle_longest[j] = 0;
      idle_longest_beat[j] = 0;
    end
    block_stats_reset();
    source_stats_reset();
    irq_masked   = '{0, 0, 0};
    irq_unmasked = '{0, 0, 0};
    cycle_limit  = core_cycle + 300000;
  endtask

  // Both resets are asserted and every bench variable that a test changes
  // goes back to its value at time zero, so the next test starts as it
  // would in a run of its own. The restart ends in the low phase of core_clk
  // ahead of an odd core edge, as time zero does, and after the source and
  // sink have drawn their random numbers for that phase.
  task automatic restart(input int seed);
    poll_pause();
    while (axil_busy) @(negedge core_clk);
    @(negedge core_clk);
    progress_watch  = 1'b0;
    edge_check_on   = 1'b0;
    axil_monitor_on = 1'b0;
    source_on       = 1'b0;
    sink_on         = 1'b0;
    core_rst_n      = 1'b0;
    axil_rst_n      = 1'b0;
    axil_idle();
    repeat (8) @(negedge core_clk);
    while (core_cycle % 2 != 0) @(negedge core_clk);
    #((period_ps / 2) / 4000.0);

    // Ports
    s_axis_tdata   = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tlast   = 1'b0;
    s_axis_tuser   = '0;
    s_axis_tdest   = '0;
    m_axis_tready  = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_araddr  = '0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // Case and verdict
    mismatches      = 0;
    register_errors = 0;
    held_errors     = 0;
    clear_count     = 0;
    cadence_events_expect = 0;
    in_count    = 0;
    out_count   = 0;
    job_count   = 0;
    check_count = 0;
    field_count = 0;
    field_next  = 0;
    field_end_late = 1'b0;
    field_end_hold = 1'b0;
    case_name   = "";

    // Source
    source_index       = 0;
    source_end         = 0;
    source_gap_percent = 0;
    source_long_gaps   = 1'b0;
    source_pause       = 0;
    source_hold_field  = 1'b0;
    first_in_cycle     = -1;
    last_in_cycle      = -1;
    progress_cycle     = 0;
    held_count         = 0;
    accepted_jobs      = 0;
    inject_count       = 0;
    for (int c = 0; c < 16; c++) begin
      clear_held_expect[c] = 1'b0;
      clear_take_job[c] = -1;
    end

    // Sink
    expect_index       = 0;
    expect_end         = 0;
    restart_first      = -1;
    restart_last       = -1;
    sink_hold_check    = 1'b1;
    sink_hold_index    = -1;
    sink_stall_percent = 0;
    sink_long_stalls   = 1'b0;
    sink_pause         = 0;
    sink_align_base    = -1;
    first_out_cycle    = -1;
    last_out_cycle     = -1;
    out_taken          = 0;
    block_position     = 0;
    out_job            = 0;
    hold_pending       = 1'b0;
    hold_beat          = '0;

    // AXI4-Lite master and register checks
    ar_edge = 0;
    aw_edge = 0;
    w_edge  = 0;
    r_edge  = 0;
    b_edge  = 0;
    write_taken_core   = 0;
    write_launch_core  = 0;
    access_count       = 0;
    core_release_cycle = 0;
    axil_release_cycle = 0;
    skip_cadence_state = 1'b0;
    skip_irq_status    = 1'b0;
    irq_status_extra   = '0;
    irq_status_cleared = '0;
    block_count_expect = -1;
    error_count_expect = -1;
    irq_enable_expect  = -1;
    cadence_events_seen = 0;
    mid_cleared         = 0;
    write_delay         = WRITE_DELAY;
    bench_defaults(seed);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // A run holds one test or several separated by commas, each after both
  // resets. Only the first one gives the cycles figure.
  initial begin : main
    int    seed;
    int    start;
    string run_name;
    string tests [$];
    string run_kind;
    string throughput_case;
    string cases [$];
    string clear_cases [$];
    run_name = "";
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("cases=%s", case_root));
    idle_report = $test$plusargs("idle_report");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    start = 0;
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == ",") begin
        tests.push_back(i > start ? run_name.substr(start, i - 1) : "");
        start = i + 1;
      end
    bench_defaults(seed);

    foreach (tests[t]) begin
      if (t > 0) restart(seed);
      test_name = tests[t];
      if (tests.size() > 1) fail_prefix = {test_name, ": "};
      $display("run %s, core_clk period %0d ps", test_name, period_ps);

      // Each run task has one caller, to keep the compiled bench small
      case (test_name)
        "workload":     run_kind = "case";
        "backpressure": run_kind = "case";
        "cadence32":    run_kind = "case";
        "cadence22":    run_kind = "case";
        "edges":        run_kind = "case";
        "texture":      run_kind = "case";
        "clear_lock32", "clear_lock22", "clear_edges", "clear_channels", "clear_idle", "clear_resets",
        "film_start":   run_kind = "clear";
        default:        run_kind = test_name;
      endcase
      cases = {};
      case (run_kind)
        "case": begin
          cases.push_back(test_name == "backpressure" ? "workload" : test_name);
          if (test_name == "texture") cases.push_back("tall");
        end
        "reset_core":   run_reset_core();
        "reset_axil":   run_reset_axil();
        "reset_writes": run_reset_writes();
        "registers":    run_registers();
        "errors":       run_errors();
        "irq":          run_irq();
        "config":       run_config();
        "clear_taken":  run_taken();
        "taken_resets": run_taken_resets();
        "taken_tiles":  run_taken_tiles();
        "throughput": begin
          if (!$value$plusargs("tput_case=%s", throughput_case))
            fail("test throughput needs +tput_case=NAME, a case folder under the case root");
          run_case(throughput_case, 1'b0, 0, 0, 1'b0, 1'b0);
          print_throughput();
        end
        "clear": begin
          clear_cases = {test_name == "clear_lock32" ? "clear32" : test_name == "clear_lock22" ? "clear22" :
                         test_name == "clear_idle" ? "clear_edges" : test_name};
          if (test_name == "film_start") clear_cases = {"film_start", "film_phase1", "film_phase2", "film_phase3"};
          foreach (clear_cases[c]) begin
            if (c > 0) restart(seed);
            field_end_late = test_name == "film_start";
            field_end_hold = test_name == "film_start";
            run_clear(clear_cases[c], test_name == "clear_idle", test_name == "clear_resets");
          end
          if (test_name == "clear_resets") clear_core_resets();
          if (test_name == "film_start") cases = {"film_start2", "film_start3"};
        end
        default:        fail($sformatf("unknown run '+test=%s'", test_name));
      endcase

      // Whole cases, each after both resets
      foreach (cases[c])
        run_case(cases[c], run_kind != "case" || c > 0, test_name == "backpressure" ? 25 : 0,
                 test_name == "backpressure" ? 30 : 0, test_name == "workload",
                 test_name == "cadence32" || test_name == "cadence22");
      if (tests.size() > 1) $display("test %s passed", test_name);
    end
    pass();
  end

endmodule
