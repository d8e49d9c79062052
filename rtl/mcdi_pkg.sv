// ============================================================================
// mcdi_pkg.sv  Shared types and constants of the slice
// ============================================================================

package mcdi_pkg;

  // Missing-line modes
  localparam logic [1:0] MODE_INTERPOLATE = 2'd0;
  localparam logic [1:0] MODE_WEAVE_PREV  = 2'd2;
  localparam logic [1:0] MODE_WEAVE_NEXT  = 2'd3;

  // Fabric beat markers
  localparam int USER_TILE_START  = 0;
  localparam int USER_FIELD_START = 1;
  localparam int USER_PARITY      = 2;
  localparam int USER_TILE_LAST   = 3;
  localparam int USER_BUFFER_LO   = 4;
  localparam int USER_LINE_START  = 6;

  localparam logic [1:0] BUFFER_PREV    = 2'd0;
  localparam logic [1:0] BUFFER_NEXT    = 2'd1;
  localparam logic [1:0] BUFFER_CURRENT = 2'd2;

  // Tile job descriptor, sampled by the loader at the job's first beat
  typedef struct packed {
    logic [3:0]  channel;
    logic        parity;
    logic        field_start;
    logic        tile_last;
    logic        restart;
    logic [5:0]  rows;
    logic [1:0]  mode_force;
    logic [2:0]  weight_shift;
    logic [31:0] cad_still;
    logic [31:0] cad_comb;
    logic [3:0]  lock_n;
    logic [3:0]  unlock_n;
  } job_info_t;

endpackage
