diff --git a/rtl/mcdi.sv b/rtl/mcdi.sv
index b2bb869..5529af5 100644
--- a/rtl/mcdi.sv
+++ b/rtl/mcdi.sv
@@ -86,9 +86,11 @@ module mcdi
   logic               job_e_valid;
   logic               job_e_ready;
   job_info_t          job_e_info;
+  logic               job_e_clear;
   logic               job_b_valid;
   logic               job_b_ready;
   job_info_t          job_b_info;
+  logic               job_b_clear;
   logic [15:0]        phase_count;
   logic               phase_p_done;
   logic               phase_n_done;
@@ -96,6 +98,8 @@ module mcdi
   logic               eng_block_done;
   logic               bld_block_done;
   logic [15:0]        synced;
+  logic [15:0]        cad_clear_write;
+  logic [15:0]        cad_clear_held;
 
   // Loader writes
   logic [3:0]         wr_luma_valid;
@@ -222,6 +226,7 @@ module mcdi
   logic [31:0]        cad_comb;
   logic [3:0]         cad_lock_n;
   logic [3:0]         cad_unlock_n;
+  logic               cad_clear;
   logic [3:0]         eng_mode_channel;
   logic [1:0]         cad_mode;
   logic [7:0]         cad_jobs_done;
@@ -304,19 +309,23 @@ module mcdi
     .cfg_cad_comb        (cfg_cad_comb),
     .cfg_lock_n          (cfg_lock_n),
     .cfg_unlock_n        (cfg_unlock_n),
+    .cad_clear_write     (cad_clear_write),
     .eng_block_done      (eng_block_done),
     .bld_block_done      (bld_block_done),
     .job_e_valid         (job_e_valid),
     .job_e_ready         (job_e_ready),
     .job_e_info          (job_e_info),
+    .job_e_clear         (job_e_clear),
     .job_b_valid         (job_b_valid),
     .job_b_ready         (job_b_ready),
     .job_b_info          (job_b_info),
+    .job_b_clear         (job_b_clear),
     .phase_count         (phase_count),
     .phase_p_done        (phase_p_done),
     .phase_n_done        (phase_n_done),
     .phase_n_lines       (phase_n_lines),
     .synced              (synced),
+    .cad_clear_held      (cad_clear_held),
     .ev_stream_error     (ev_stream_error),
     .wr_luma_valid       (wr_luma_valid),
     .wr_luma_next        (wr_luma_next),
@@ -459,6 +468,7 @@ module mcdi
     .job_e_valid      (job_e_valid),
     .job_e_ready      (job_e_ready),
     .job_e_info       (job_e_info),
+    .job_e_clear      (job_e_clear),
     .en_lp_req        (en_lp_req),
     .en_lp_tile       (en_lp_tile),
     .en_lp_row        (en_lp_row),
@@ -497,6 +507,7 @@ module mcdi
     .job_b_valid    (job_b_valid),
     .job_b_ready    (job_b_ready),
     .job_b_info     (job_b_info),
+    .job_b_clear    (job_b_clear),
     .phase_count    (phase_count),
     .vec_valid      (vec_valid),
     .vec_fx         (vec_fx),
@@ -554,7 +565,8 @@ module mcdi
     .cad_still      (cad_still),
     .cad_comb       (cad_comb),
     .cad_lock_n     (cad_lock_n),
-    .cad_unlock_n   (cad_unlock_n)
+    .cad_unlock_n   (cad_unlock_n),
+    .cad_clear      (cad_clear)
   );
 
   // ==========================================================================
@@ -576,6 +588,7 @@ module mcdi
     .cad_comb          (cad_comb),
     .cad_lock_n        (cad_lock_n),
     .cad_unlock_n      (cad_unlock_n),
+    .cad_clear         (cad_clear),
     .eng_mode_channel  (eng_mode_channel),
     .cad_mode          (cad_mode),
     .cad_jobs_done     (cad_jobs_done),
@@ -678,6 +691,7 @@ module mcdi
     .cfg_cad_comb        (cfg_cad_comb),
     .cfg_lock_n          (cfg_lock_n),
     .cfg_unlock_n        (cfg_unlock_n),
+    .cad_clear_write     (cad_clear_write),
     .field_done_held     (field_done_held),
     .stream_error_held   (stream_error_held),
     .cadence_change_held (cadence_change_held),
@@ -690,6 +704,7 @@ module mcdi
     .channel_lock32      (channel_lock32),
     .channel_lock22      (channel_lock22),
     .synced              (synced),
+    .cad_clear_held      (cad_clear_held),
     .channel_count32     (channel_count32),
     .channel_count22     (channel_count22),
     .block_count         (block_count),
diff --git a/rtl/mcdi_blender.sv b/rtl/mcdi_blender.sv
index fbabf58..e510da9 100644
--- a/rtl/mcdi_blender.sv
+++ b/rtl/mcdi_blender.sv
@@ -13,6 +13,7 @@ module mcdi_blender
   input  logic             job_b_valid,
   output logic             job_b_ready,
   input  job_info_t        job_b_info,
+  input  logic             job_b_clear,
   input  logic [15:0]      phase_count,
 
   // Vectors and band credits
@@ -83,7 +84,8 @@ module mcdi_blender
   output logic [31:0]      cad_still,
   output logic [31:0]      cad_comb,
   output logic [3:0]       cad_lock_n,
-  output logic [3:0]       cad_unlock_n
+  output logic [3:0]       cad_unlock_n,
+  output logic             cad_clear
 );
 
   // ==========================================================================
@@ -293,6 +295,7 @@ module mcdi_blender
     .advance            (advance),
     .job_available      (job_b_valid & (mc_turn != output_turn) & (fetch_turn != output_turn)),
     .job_info           (job_b_info),
+    .job_clear          (job_b_clear),
     .job_take           (output_take),
     .ring_lines         (ring_lines),
     .ring_head          (ring_head),
@@ -320,7 +323,8 @@ module mcdi_blender
     .cad_still          (cad_still),
     .cad_comb           (cad_comb),
     .cad_lock_n         (cad_lock_n),
-    .cad_unlock_n       (cad_unlock_n)
+    .cad_unlock_n       (cad_unlock_n),
+    .cad_clear          (cad_clear)
   );
 
   // ==========================================================================
diff --git a/rtl/mcdi_cadence.sv b/rtl/mcdi_cadence.sv
index 16fcf50..4f7cfde 100644
--- a/rtl/mcdi_cadence.sv
+++ b/rtl/mcdi_cadence.sv
@@ -21,6 +21,7 @@ module mcdi_cadence
   input  logic [31:0]      cad_comb,
   input  logic [3:0]       cad_lock_n,
   input  logic [3:0]       cad_unlock_n,
+  input  logic             cad_clear,
 
   // Mode lookup by the engine
   input  logic [3:0]       eng_mode_channel,
@@ -55,6 +56,8 @@ module mcdi_cadence
   logic [31:0] comb_threshold;
   logic [3:0]  lock_n;
   logic [3:0]  unlock_n;
+  logic        clear;
+  logic        clear_apply;
 
   // Pipeline
   // Every carry chain is cut at 16 bits, so a field sum takes two adder
@@ -150,6 +153,7 @@ module mcdi_cadence
       comb_threshold  <= cad_comb;
       lock_n          <= cad_lock_n;
       unlock_n        <= cad_unlock_n;
+      clear           <= cad_clear;
     end
   end
 
@@ -293,6 +297,12 @@ module mcdi_cadence
     end
   end
 
+  // A cadence clear empties the channel's state when the first block of its
+  // job is read, after the update of any earlier field: no update is
+  // written in that cycle, since a block is captured only after the one
+  // before has been written.
+  assign clear_apply = read_valid & clear;
+
   // Context registers
   // Each channel has one clock gate for its sums and one for its state. The
   // gates are open during reset so that the synchronous reset reaches them.
@@ -309,7 +319,7 @@ module mcdi_cadence
 
     mcdi_clock_gate u_state_gate (
       .clk         (clk),
-      .enable      (rst | (update_valid & field_end & channel == 4'(index))),
+      .enable      (rst | (((update_valid & field_end) | clear_apply) & channel == 4'(index))),
       .test_enable (test_mode),
       .gated_clk   (state_clk[index])
     );
@@ -323,7 +333,7 @@ module mcdi_cadence
     end
 
     always_ff @(posedge state_clk[index]) begin
-      if (rst) begin
+      if (rst || clear_apply) begin
         context_state <= '0;
       end else begin
         context_state <= state_write;
@@ -350,8 +360,9 @@ module mcdi_cadence
       if (update_valid && job_end) begin
         cad_jobs_done <= cad_jobs_done + 8'd1;
       end
-      ev_cadence_change <= update_valid & field_end
-                           & ((state_write.lock32 != state_old.lock32) | (state_write.lock22 != state_old.lock22));
+      ev_cadence_change <= (update_valid & field_end
+                            & ((state_write.lock32 != state_old.lock32) | (state_write.lock22 != state_old.lock22)))
+                           | (clear_apply & (state[channel].lock32 | state[channel].lock22));
     end
   end
 
diff --git a/rtl/mcdi_engine.sv b/rtl/mcdi_engine.sv
index d8fd844..d984ee6 100644
--- a/rtl/mcdi_engine.sv
+++ b/rtl/mcdi_engine.sv
@@ -15,6 +15,7 @@ module mcdi_engine
   input  logic               job_e_valid,
   output logic               job_e_ready,
   input  job_info_t          job_e_info,
+  input  logic               job_e_clear,
 
   // Window reads
   output logic               en_lp_req,
@@ -168,6 +169,7 @@ module mcdi_engine
     .job_e_valid       (job_e_valid),
     .job_e_ready       (job_e_ready),
     .job_e_info        (job_e_info),
+    .job_e_clear       (job_e_clear),
     .phase_count       (phase_count),
     .phase_p_done      (phase_p_done),
     .phase_n_lines     (phase_n_lines),
diff --git a/rtl/mcdi_job_queue.sv b/rtl/mcdi_job_queue.sv
index 5c90a9b..82106b1 100644
--- a/rtl/mcdi_job_queue.sv
+++ b/rtl/mcdi_job_queue.sv
@@ -11,15 +11,18 @@ module mcdi_job_queue
   input  logic      store,
   input  logic      push,
   input  job_info_t push_info,
+  input  logic      push_clear,
   output job_info_t tail_info,
 
   output logic      job_e_valid,
   input  logic      job_e_ready,
   output job_info_t job_e_info,
+  output logic      job_e_clear,
 
   output logic      job_b_valid,
   input  logic      job_b_ready,
-  output job_info_t job_b_info
+  output job_info_t job_b_info,
+  output logic      job_b_clear
 );
 
   // Both readers share one store; an entry is free once both have taken it
@@ -34,6 +37,21 @@ module mcdi_job_queue
   assign job_b_info  = entries[blender_pointer[0]];
   assign tail_info   = entries[~write_pointer[0]];
 
+  // A cadence clear taken by a job travels with it. Unlike the descriptor it
+  // is written only with the push.
+  logic [1:0] clear_entries;
+
+  assign job_e_clear = clear_entries[engine_pointer[0]];
+  assign job_b_clear = clear_entries[blender_pointer[0]];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clear_entries <= 2'd0;
+    end else if (push) begin
+      clear_entries[write_pointer[0]] <= push_clear;
+    end
+  end
+
   // The free entry is written at every offered first beat and kept by push,
   // which keeps the acceptance decision off the entry enables
   always_ff @(posedge clk) begin
diff --git a/rtl/mcdi_line_order.sv b/rtl/mcdi_line_order.sv
index d546e59..a1d361e 100644
--- a/rtl/mcdi_line_order.sv
+++ b/rtl/mcdi_line_order.sv
@@ -12,6 +12,7 @@ module mcdi_line_order
   // Job of the output blocks
   input  logic            job_available,
   input  job_info_t       job_info,
+  input  logic            job_clear,
   output logic            job_take,
 
   // Resources of the next line
@@ -47,7 +48,8 @@ module mcdi_line_order
   output logic [31:0]     cad_still,
   output logic [31:0]     cad_comb,
   output logic [3:0]      cad_lock_n,
-  output logic [3:0]      cad_unlock_n
+  output logic [3:0]      cad_unlock_n,
+  output logic            cad_clear
 );
 
   logic       loaded;
@@ -171,4 +173,15 @@ module mcdi_line_order
   assign cad_job_end   = job_last;
   assign cad_field_end = job_last & tile_last;
 
+  // A cadence clear taken by the job acts with its first block
+  logic job_cad_clear;
+
+  always_ff @(posedge clk) begin
+    if (!rst && job_take) begin
+      job_cad_clear <= job_clear;
+    end
+  end
+
+  assign cad_clear = job_cad_clear & first_block;
+
 endmodule
diff --git a/rtl/mcdi_loader.sv b/rtl/mcdi_loader.sv
index 67b4524..6210408 100644
--- a/rtl/mcdi_loader.sv
+++ b/rtl/mcdi_loader.sv
@@ -24,6 +24,7 @@ module mcdi_loader
   input  logic [31:0]      cfg_cad_comb,
   input  logic [3:0]       cfg_lock_n,
   input  logic [3:0]       cfg_unlock_n,
+  input  logic [15:0]      cad_clear_write,
 
   // Blocks whose window reads are finished
   input  logic             eng_block_done,
@@ -33,9 +34,11 @@ module mcdi_loader
   output logic             job_e_valid,
   input  logic             job_e_ready,
   output job_info_t        job_e_info,
+  output logic             job_e_clear,
   output logic             job_b_valid,
   input  logic             job_b_ready,
   output job_info_t        job_b_info,
+  output logic             job_b_clear,
 
   // Status
   output logic [15:0]      phase_count,
@@ -43,6 +46,7 @@ module mcdi_loader
   output logic             phase_n_done,
   output logic [4:0]       phase_n_lines,
   output logic [15:0]      synced,
+  output logic [15:0]      cad_clear_held,
   output logic             ev_stream_error,
 
   // Window writes
@@ -309,19 +313,38 @@ module mcdi_loader
     end
   end
 
+  // Cadence clear requests. A request is held until the channel's next job
+  // with field_start takes it with the configuration; the take reads only
+  // the held bit and wins over a write in the same cycle, so a write seen on
+  // two core edges gives one clear.
+  logic [15:0] cad_clear_take;
+
+  assign cad_clear_take = (push && field_start) ? 16'd1 << in_dest : 16'd0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cad_clear_held <= 16'd0;
+    end else begin
+      cad_clear_held <= (cad_clear_held | cad_clear_write) & ~cad_clear_take;
+    end
+  end
+
   mcdi_job_queue u_job_queue (
     .clk         (clk),
     .rst         (rst),
     .store       (in_valid & at_job_start),
     .push        (push),
     .push_info   (push_info),
+    .push_clear  (field_start & cad_clear_held[in_dest]),
     .tail_info   (tail_info),
     .job_e_valid (job_e_valid),
     .job_e_ready (job_e_ready),
     .job_e_info  (job_e_info),
+    .job_e_clear (job_e_clear),
     .job_b_valid (job_b_valid),
     .job_b_ready (job_b_ready),
-    .job_b_info  (job_b_info)
+    .job_b_info  (job_b_info),
+    .job_b_clear (job_b_clear)
   );
 
   // ==========================================================================
diff --git a/rtl/mcdi_regs.sv b/rtl/mcdi_regs.sv
index f1d977b..9f02e45 100644
--- a/rtl/mcdi_regs.sv
+++ b/rtl/mcdi_regs.sv
@@ -36,6 +36,9 @@ module mcdi_regs (
   output logic [3:0]       cfg_lock_n,
   output logic [3:0]       cfg_unlock_n,
 
+  // Cadence clear requests, one bit a channel, during the write's cycle
+  output logic [15:0]      cad_clear_write,
+
   // Core events, held for two core cycles
   input  logic             field_done_held,
   input  logic             stream_error_held,
@@ -51,6 +54,7 @@ module mcdi_regs (
   input  logic [15:0]      channel_lock32,
   input  logic [15:0]      channel_lock22,
   input  logic [15:0]      synced,
+  input  logic [15:0]      cad_clear_held,
   input  logic [15:0][3:0] channel_count32,
   input  logic [15:0][3:0] channel_count22,
   input  logic [31:0]      block_count,
@@ -66,6 +70,7 @@ module mcdi_regs (
   localparam logic [9:0] ADDR_CAD_STILL      = 10'h003;
   localparam logic [9:0] ADDR_CAD_COMB       = 10'h004;
   localparam logic [9:0] ADDR_CAD_LOCK       = 10'h005;
+  localparam logic [9:0] ADDR_CAD_CLEAR      = 10'h006;
   localparam logic [9:0] ADDR_IRQ_STATUS     = 10'h008;
   localparam logic [9:0] ADDR_IRQ_ENABLE     = 10'h009;
   localparam logic [9:0] ADDR_LAST_FIELD     = 10'h00C;
@@ -176,6 +181,11 @@ module mcdi_regs (
 
   // Interrupt
   // A hardware set wins over a W1C clear of the same bit.
+  // CAD_CLEAR is write-only: the core holds each request (CH_STATUS[5]) and
+  // samples this write as it happens, on both core edges of the cycle
+  assign cad_clear_write = (write_enable && write_address == ADDR_CAD_CLEAR)
+                           ? write_data[15:0] & write_mask[15:0] : 16'd0;
+
   assign irq_set = {cadence_change_held, stream_error_held, field_done_held};
 
   always_comb begin
@@ -212,7 +222,8 @@ module mcdi_regs (
   assign channel_word = {16'd0,
                          channel_count22[read_address[3:0]],
                          channel_count32[read_address[3:0]],
-                         3'd0,
+                         2'd0,
+                         cad_clear_held[read_address[3:0]],
                          synced[read_address[3:0]],
                          channel_lock22[read_address[3:0]],
                          channel_lock32[read_address[3:0]],
diff --git a/rtl/mcdi_search_control.sv b/rtl/mcdi_search_control.sv
index d15a76d..f6897c5 100644
--- a/rtl/mcdi_search_control.sv
+++ b/rtl/mcdi_search_control.sv
@@ -14,6 +14,7 @@ module mcdi_search_control
   input  logic                          job_e_valid,
   output logic                          job_e_ready,
   input  job_info_t                     job_e_info,
+  input  logic                          job_e_clear,
   input  logic [15:0]                   phase_count,
   input  logic                          phase_p_done,
   input  logic [4:0]                    phase_n_lines,
@@ -598,7 +599,10 @@ module mcdi_search_control
               job_rows       <= job_e_info.rows;
               job_channel    <= job_e_info.channel;
               job_tile_last  <= job_e_info.tile_last;
-              job_mode_force <= job_e_info.mode_force;
+              // A job that took a cadence clear starts from empty cadence
+              // state, whose mode is interpolation
+              job_mode_force <= (job_e_info.mode_force == 2'd0 && job_e_clear)
+                                ? 2'd1 : job_e_info.mode_force;
               block_last_row <= job_e_info.rows == 6'd1;
             end else begin
               block_last_row <= block_k == job_rows - 6'd1;
