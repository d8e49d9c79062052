// ============================================================================
// mcdi_regs.sv  AXI4-Lite register file and interrupt
// ============================================================================

module mcdi_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             reset_port,

  // AXI4-Lite slave
  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic             irq,

  // Configuration
  output logic [1:0]       cfg_ctrl_mode_force,
  output logic [2:0]       cfg_weight_shift,
  output logic [5:0]       cfg_rows,
  output logic [31:0]      cfg_cad_still,
  output logic [31:0]      cfg_cad_comb,
  output logic [3:0]       cfg_lock_n,
  output logic [3:0]       cfg_unlock_n,

  // Cadence clear requests, one bit a channel, during the write's cycle
  output logic [15:0]      cad_clear_write,

  // Core events, held for two core cycles
  input  logic             field_done_held,
  input  logic             stream_error_held,
  input  logic             cadence_change_held,
  input  logic             clear_taken_held,

  // Core status
  input  logic [3:0]       last_channel,
  input  logic             last_valid,
  input  logic [31:0]      last_same,
  input  logic [31:0]      last_comb_prev,
  input  logic [31:0]      last_comb_next,
  input  logic [15:0][1:0] channel_mode,
  input  logic [15:0]      channel_lock32,
  input  logic [15:0]      channel_lock22,
  input  logic [15:0]      synced,
  input  logic [15:0]      cad_clear_held,
  input  logic [15:0][3:0] channel_count32,
  input  logic [15:0][3:0] channel_count22,
  input  logic [31:0]      block_count,
  input  logic [15:0]      error_count
);

  localparam logic [31:0] BLOCK_ID = 32'h4D43_4449;

  // Word addresses
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CTRL           = 10'h001;
  localparam logic [9:0] ADDR_FIELD_ROWS     = 10'h002;
  localparam logic [9:0] ADDR_CAD_STILL      = 10'h003;
  localparam logic [9:0] ADDR_CAD_COMB       = 10'h004;
  localparam logic [9:0] ADDR_CAD_LOCK       = 10'h005;
  localparam logic [9:0] ADDR_CAD_CLEAR      = 10'h006;
  localparam logic [9:0] ADDR_IRQ_STATUS     = 10'h008;
  localparam logic [9:0] ADDR_IRQ_ENABLE     = 10'h009;
  localparam logic [9:0] ADDR_LAST_FIELD     = 10'h00C;
  localparam logic [9:0] ADDR_LAST_SAME      = 10'h00D;
  localparam logic [9:0] ADDR_LAST_COMB_PREV = 10'h00E;
  localparam logic [9:0] ADDR_LAST_COMB_NEXT = 10'h00F;
  localparam logic [9:0] ADDR_BLOCK_COUNT    = 10'h020;
  localparam logic [9:0] ADDR_ERROR_COUNT    = 10'h021;

  logic        address_held;
  logic        data_held;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_mask;
  logic        write_enable;
  logic        write_done;
  logic        write_done_next;
  logic        bvalid_next;
  logic        address_held_next;
  logic        data_held_next;
  logic        rvalid_next;
  logic [9:0]  read_address;
  logic [31:0] read_value;
  logic [31:0] channel_word;
  logic [3:0]  irq_status;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_enable_next;
  logic [3:0]  irq_set;

  // Write channel
  // A write is marked performed until its B handshake. bvalid cannot mark it,
  // because the port reset drops bvalid at E3 while the held address and data
  // stay set until E4, and the write would be performed a second time.
  assign address_held_next = (address_held | (s_axil_awvalid & s_axil_awready)) & ~(s_axil_bvalid & s_axil_bready);
  assign data_held_next    = (data_held | (s_axil_wvalid & s_axil_wready)) & ~(s_axil_bvalid & s_axil_bready);
  assign write_enable      = address_held & data_held & ~write_done;
  assign write_done_next   = (write_done | write_enable) & ~(s_axil_bvalid & s_axil_bready);
  assign bvalid_next       = (s_axil_bvalid & ~s_axil_bready) | write_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      write_done   <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
      write_done   <= write_done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    s_axil_awready <= ~address_held_next & ~reset_port;
    s_axil_wready  <= ~data_held_next & ~reset_port;
    s_axil_bvalid  <= bvalid_next & ~reset_port;
  end

  assign s_axil_bresp = 2'b00;

  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ctrl_mode_force <= 2'd0;
      cfg_weight_shift    <= 3'd2;
      cfg_rows            <= 6'd34;
      cfg_cad_still       <= 32'h0001_FE00;
      cfg_cad_comb        <= 32'h0001_FE00;
      cfg_lock_n          <= 4'd4;
      cfg_unlock_n        <= 4'd2;
    end else if (write_enable) begin
      case (write_address)
        ADDR_CTRL: begin
          if (write_strobe[0]) begin
            cfg_ctrl_mode_force <= write_data[1:0];
            cfg_weight_shift    <= write_data[6:4];
          end
        end
        ADDR_FIELD_ROWS: begin
          if (write_strobe[0]) begin
            cfg_rows <= write_data[5:0];
          end
        end
        ADDR_CAD_STILL: begin
          cfg_cad_still <= (cfg_cad_still & ~write_mask) | (write_data & write_mask);
        end
        ADDR_CAD_COMB: begin
          cfg_cad_comb <= (cfg_cad_comb & ~write_mask) | (write_data & write_mask);
        end
        ADDR_CAD_LOCK: begin
          if (write_strobe[0]) begin
            cfg_lock_n <= write_data[3:0];
          end
          if (write_strobe[1]) begin
            cfg_unlock_n <= write_data[11:8];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Interrupt
  // A hardware set wins over a W1C clear of the same bit.
  // CAD_CLEAR is write-only: the core holds each request (CH_STATUS[5]) and
  // samples this write as it happens, on both core edges of the cycle
  assign cad_clear_write = (write_enable && write_address == ADDR_CAD_CLEAR)
                           ? write_data[15:0] & write_mask[15:0] : 16'd0;

  assign irq_set = {clear_taken_held, cadence_change_held, stream_error_held, field_done_held};

  always_comb begin
    irq_status_next = irq_status | irq_set;
    irq_enable_next = irq_enable;
    if (write_enable && write_strobe[0]) begin
      if (write_address == ADDR_IRQ_STATUS) begin
        irq_status_next = (irq_status & ~write_data[3:0]) | irq_set;
      end
      if (write_address == ADDR_IRQ_ENABLE) begin
        irq_enable_next = write_data[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    irq <= |(irq_status_next & irq_enable_next) & ~reset_port;
  end

  // Read channel
  assign read_address = s_axil_araddr[11:2];
  assign rvalid_next  = (s_axil_rvalid & ~s_axil_rready) | (s_axil_arvalid & s_axil_arready);

  assign channel_word = {16'd0,
                         channel_count22[read_address[3:0]],
                         channel_count32[read_address[3:0]],
                         2'd0,
                         cad_clear_held[read_address[3:0]],
                         synced[read_address[3:0]],
                         channel_lock22[read_address[3:0]],
                         channel_lock32[read_address[3:0]],
                         channel_mode[read_address[3:0]]};

  always_comb begin
    case (read_address)
      ADDR_ID:             read_value = BLOCK_ID;
      ADDR_CTRL:           read_value = {25'd0, cfg_weight_shift, 2'd0, cfg_ctrl_mode_force};
      ADDR_FIELD_ROWS:     read_value = {26'd0, cfg_rows};
      ADDR_CAD_STILL:      read_value = cfg_cad_still;
      ADDR_CAD_COMB:       read_value = cfg_cad_comb;
      ADDR_CAD_LOCK:       read_value = {20'd0, cfg_unlock_n, 4'd0, cfg_lock_n};
      ADDR_IRQ_STATUS:     read_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE:     read_value = {28'd0, irq_enable};
      ADDR_LAST_FIELD:     read_value = {23'd0, last_valid, 4'd0, last_channel};
      ADDR_LAST_SAME:      read_value = last_same;
      ADDR_LAST_COMB_PREV: read_value = last_comb_prev;
      ADDR_LAST_COMB_NEXT: read_value = last_comb_next;
      ADDR_BLOCK_COUNT:    read_value = block_count;
      ADDR_ERROR_COUNT:    read_value = {16'd0, error_count};
      default: begin
        if (read_address[9:4] == 6'h01) begin
          read_value = channel_word;
        end else begin
          read_value = 32'd0;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    s_axil_arready <= ~rvalid_next & ~reset_port;
    s_axil_rvalid  <= rvalid_next & ~reset_port;
  end

  assign s_axil_rresp = 2'b00;

endmodule
