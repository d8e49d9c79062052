--- a/rtl/mcdi.sv
+++ b/rtl/mcdi.sv
@@ -250,6 +250,8 @@
   logic               stream_error_held;
   logic               field_done_held;
   logic               cadence_change_held;
+  logic               ev_clear_taken;
+  logic               clear_taken_held;
 
   // ==========================================================================
   // Resets
@@ -327,6 +329,7 @@
     .phase_n_lines       (phase_n_lines),
     .synced              (synced),
     .cad_clear_held      (cad_clear_held),
+    .ev_clear_taken      (ev_clear_taken),
     .ev_stream_error     (ev_stream_error),
     .wr_luma_valid       (wr_luma_valid),
     .wr_luma_next        (wr_luma_next),
@@ -659,6 +662,13 @@
     .event_held  (cadence_change_held)
   );
 
+  mcdi_event_hold u_event_clear_taken (
+    .clk         (core_clk),
+    .rst         (core_reset),
+    .event_pulse (ev_clear_taken),
+    .event_held  (clear_taken_held)
+  );
+
   // ==========================================================================
   // Registers
   // ==========================================================================
@@ -706,6 +716,7 @@
     .channel_lock22      (channel_lock22),
     .synced              (synced),
     .cad_clear_held      (cad_clear_held),
+    .clear_taken_held    (clear_taken_held),
     .channel_count32     (channel_count32),
     .channel_count22     (channel_count22),
     .block_count         (block_count),
--- a/rtl/mcdi_loader.sv
+++ b/rtl/mcdi_loader.sv
@@ -48,6 +48,7 @@
   output logic [4:0]       phase_n_lines,
   output logic [15:0]      synced,
   output logic [15:0]      cad_clear_held,
+  output logic             ev_clear_taken,
   output logic             ev_stream_error,
 
   // Window writes
@@ -321,6 +322,7 @@
   logic [15:0] cad_clear_take;
 
   assign cad_clear_take = (push && field_start) ? 16'd1 << in_dest : 16'd0;
+  assign ev_clear_taken = push & field_start & cad_clear_held[in_dest];
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/mcdi_regs.sv
+++ b/rtl/mcdi_regs.sv
@@ -43,6 +43,7 @@
   input  logic             field_done_held,
   input  logic             stream_error_held,
   input  logic             cadence_change_held,
+  input  logic             clear_taken_held,
 
   // Core status
   input  logic [3:0]       last_channel,
@@ -94,11 +95,11 @@
   logic [9:0]  read_address;
   logic [31:0] read_value;
   logic [31:0] channel_word;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_status_next;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_enable_next;
-  logic [2:0]  irq_set;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_status_next;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_enable_next;
+  logic [3:0]  irq_set;
 
   // Write channel
   assign address_held_next = (address_held | (s_axil_awvalid & s_axil_awready)) & ~(s_axil_bvalid & s_axil_bready);
@@ -186,17 +187,17 @@
   assign cad_clear_write = (write_enable && write_address == ADDR_CAD_CLEAR)
                            ? write_data[15:0] & write_mask[15:0] : 16'd0;
 
-  assign irq_set = {cadence_change_held, stream_error_held, field_done_held};
+  assign irq_set = {clear_taken_held, cadence_change_held, stream_error_held, field_done_held};
 
   always_comb begin
     irq_status_next = irq_status | irq_set;
     irq_enable_next = irq_enable;
     if (write_enable && write_strobe[0]) begin
       if (write_address == ADDR_IRQ_STATUS) begin
-        irq_status_next = (irq_status & ~write_data[2:0]) | irq_set;
+        irq_status_next = (irq_status & ~write_data[3:0]) | irq_set;
       end
       if (write_address == ADDR_IRQ_ENABLE) begin
-        irq_enable_next = write_data[2:0];
+        irq_enable_next = write_data[3:0];
       end
     end
   end
@@ -237,8 +238,8 @@
       ADDR_CAD_STILL:      read_value = cfg_cad_still;
       ADDR_CAD_COMB:       read_value = cfg_cad_comb;
       ADDR_CAD_LOCK:       read_value = {20'd0, cfg_unlock_n, 4'd0, cfg_lock_n};
-      ADDR_IRQ_STATUS:     read_value = {29'd0, irq_status};
-      ADDR_IRQ_ENABLE:     read_value = {29'd0, irq_enable};
+      ADDR_IRQ_STATUS:     read_value = {28'd0, irq_status};
+      ADDR_IRQ_ENABLE:     read_value = {28'd0, irq_enable};
       ADDR_LAST_FIELD:     read_value = {23'd0, last_valid, 4'd0, last_channel};
       ADDR_LAST_SAME:      read_value = last_same;
       ADDR_LAST_COMB_PREV: read_value = last_comb_prev;
