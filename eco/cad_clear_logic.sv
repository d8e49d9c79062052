// ============================================================================
// cad_clear_logic.sv  Gates of the cadence clear ECO
// ============================================================================

// Every input is a net of the release 1.0 layout: a flip-flop's inverted
// output (suffix _n), the next-state net at a flip-flop's D pin (suffix _d),
// a buffered port or the core reset. Every output drives a D or enable pin.
module cad_clear_logic (
  // Register domain
  input  logic        address_held_n,
  input  logic        data_held_n,
  input  logic        bvalid_n,
  input  logic [9:0]  write_address_n,
  input  logic [1:0]  write_strobe_n,
  input  logic [15:0] write_data_n,
  input  logic        arvalid,
  input  logic        arready_n,
  input  logic [9:0]  araddr,
  input  logic        rdata5_d,
  output logic        rdata5_d_new,

  // Request take in the loader
  input  logic        core_reset,
  input  logic [15:0] held_n,
  input  logic        write_pointer_d,
  input  logic        write_pointer_n,
  input  logic        field_start_n,
  input  logic [3:0]  dest_n,
  input  logic [1:0]  clear_entry_n,
  output logic [15:0] held_d,
  output logic [1:0]  clear_entry_d,

  // Engine job start
  input  logic        engine_pointer_d,
  input  logic        engine_pointer_n,
  input  logic [1:0]  entry0_mode_force_n,
  input  logic [1:0]  entry1_mode_force_n,
  input  logic        job_mode_force0_d,
  output logic        job_mode_force0_d_new,

  // Blender job start and first block
  input  logic        blender_pointer_d,
  input  logic        blender_pointer_n,
  input  logic        job_clear_n,
  input  logic [5:0]  block_row_n,
  input  logic [1:0]  block_column_n,
  output logic        job_clear_d,

  // Cadence detector
  input  logic        cad_valid_n,
  input  logic        clear_n,
  input  logic        read_valid_n,
  input  logic [3:0]  channel_n,
  input  logic [21:0] state_d,
  input  logic [15:0] state_enable,
  input  logic [15:0] lock32_n,
  input  logic [15:0] lock22_n,
  input  logic        change_d,
  output logic        clear_d,
  output logic [21:0] state_d_new,
  output logic [15:0] state_enable_new,
  output logic        change_d_new
);

  // Write of CAD_CLEAR (word 6)
  logic        write_enable;
  logic [15:0] clear_write;

  assign write_enable = ~address_held_n & ~data_held_n & bvalid_n;
  assign clear_write  = (write_enable && ~write_address_n == 10'h006)
                        ? ~write_data_n & {{8{~write_strobe_n[1]}}, {8{~write_strobe_n[0]}}} : 16'd0;

  // CH_STATUS[5] on the read path
  logic [15:0] held;
  logic        status_read;

  assign held        = ~held_n;
  assign status_read = arvalid & ~arready_n & (araddr[9:4] == 6'h01) & held[araddr[3:0]];
  assign rdata5_d_new = rdata5_d | status_read;

  // Take at a job's first beat, which the loader's stream register holds.
  // The write pointer toggles exactly with a push.
  logic        push;
  logic        field_start;
  logic [3:0]  dest;
  logic [15:0] take;
  logic [1:0]  clear_entry;

  assign field_start = ~field_start_n;
  assign dest        = ~dest_n;
  assign push        = write_pointer_d ^ ~write_pointer_n;
  assign take        = (push && field_start) ? 16'd1 << dest : 16'd0;
  assign held_d      = core_reset ? 16'd0 : (held | clear_write) & ~take;
  assign clear_entry = ~clear_entry_n;

  always_comb begin
    clear_entry_d = clear_entry;
    if (push) begin
      clear_entry_d[~write_pointer_n] = field_start & held[dest];
    end
    if (core_reset) begin
      clear_entry_d = 2'd0;
    end
  end

  // Mode of a job that took a clear: with MODE_FORCE 0 the job starts as
  // with MODE_FORCE 1, interpolation
  logic       engine_take;
  logic [1:0] mode_force;
  logic       job_clear_engine;

  assign engine_take      = engine_pointer_d ^ ~engine_pointer_n;
  assign mode_force       = engine_pointer_n ? ~entry0_mode_force_n : ~entry1_mode_force_n;
  assign job_clear_engine = engine_pointer_n ? clear_entry[0] : clear_entry[1];
  assign job_mode_force0_d_new = job_mode_force0_d
                                 | (~core_reset & engine_take & ~mode_force[1] & job_clear_engine);

  // Blender job and its first block
  logic blender_take;
  logic job_clear_blender;
  logic first_block;

  assign blender_take      = ~core_reset & (blender_pointer_d ^ ~blender_pointer_n);
  assign job_clear_blender = blender_pointer_n ? clear_entry[0] : clear_entry[1];
  assign job_clear_d       = blender_take ? job_clear_blender : ~job_clear_n;
  assign first_block       = (&block_row_n) & (&block_column_n);

  // Cadence clear
  logic       apply;
  logic [3:0] channel;
  logic       lock_dropped;

  assign clear_d      = ~cad_valid_n ? ~job_clear_n & first_block : ~clear_n;
  assign apply        = ~read_valid_n & ~clear_n;
  assign channel      = ~channel_n;
  assign lock_dropped = ~lock32_n[channel] | ~lock22_n[channel];

  assign state_d_new      = apply ? 22'd0 : state_d;
  assign state_enable_new = state_enable | (apply ? 16'd1 << channel : 16'd0);
  assign change_d_new     = change_d | (~core_reset & apply & lock_dropped);

endmodule
