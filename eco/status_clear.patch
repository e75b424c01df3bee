diff --git a/rtl/config_sync.v b/rtl/config_sync.v
index b9a59d0..9625a2b 100644
--- a/rtl/config_sync.v
+++ b/rtl/config_sync.v
@@ -9,6 +9,7 @@ module config_sync (
     input              cfg_send,
     output reg         cfg_sent,
     output reg [31:0]  status_reg,
+    input              status_clear,
 
     input              clk,
     input              rst,
@@ -177,14 +178,53 @@ module config_sync (
 
     assign enable = received_enable;
 
+    // ------------------------------------------------------------------------
+    // Error-count clear, reg_clk side
+    // ------------------------------------------------------------------------
+
+    // Each write to STATUS flips the toggle, so that back-to-back writes
+    // arrive as two clears however slowly reg_clk runs against clk.
+    reg clear_toggle;
+
+    always @(posedge reg_clk) begin
+        if (reg_rst) begin
+            clear_toggle <= 1'b0;
+        end else if (status_clear) begin
+            clear_toggle <= ~clear_toggle;
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Error-count clear, clk side
+    // ------------------------------------------------------------------------
+
+    // No reset, like the configuration acknowledge: a clk reset never drops
+    // a clear in flight, and the toggle that a reg_clk reset clears arrives
+    // while the status reset still holds the counters.
+    wire clear_synced;
+    reg  clear_seen;
+
+    sync_cell u_clear_sync (
+        .clk (clk),
+        .d   (clear_toggle),
+        .q   (clear_synced)
+    );
+
+    always @(posedge clk) begin
+        clear_seen <= clear_synced;
+    end
+
+    wire error_clear = clear_synced ^ clear_seen;
+
     // ------------------------------------------------------------------------
     // Status counters
     // ------------------------------------------------------------------------
 
+    // A format error counted at the edge that clears is cleared with the rest
     reg  [23:0] units_completed;
     reg  [7:0]  format_errors;
     wire        counter_clk;
-    wire        count_event = unit_done | format_error;
+    wire        count_event = unit_done | format_error | error_clear;
 
     clock_gate u_counter_gate (
         .clk         (clk),
@@ -202,7 +242,9 @@ module config_sync (
             if (unit_done) begin
                 units_completed <= units_completed + 24'd1;
             end
-            if (format_error && format_errors != 8'hFF) begin
+            if (error_clear) begin
+                format_errors <= 8'd0;
+            end else if (format_error && format_errors != 8'hFF) begin
                 format_errors <= format_errors + 8'd1;
             end
         end
diff --git a/rtl/reg_block.v b/rtl/reg_block.v
index b783a83..d09bba8 100644
--- a/rtl/reg_block.v
+++ b/rtl/reg_block.v
@@ -19,7 +19,8 @@ module reg_block #(
     output     [698:0] cfg_bits,
     output reg         cfg_send,
     input              cfg_sent,
-    input      [31:0]  status
+    input      [31:0]  status,
+    output             status_clear
 );
 
     // ------------------------------------------------------------------------
@@ -36,7 +37,7 @@ module reg_block #(
 
     // Version field: base-layer revision above the metal revision
     localparam [3:0]  BASE_REVISION  = 4'h2;
-    localparam [3:0]  METAL_REVISION = 4'h0;
+    localparam [3:0]  METAL_REVISION = 4'h1;
 
     // Picture sizes are kept in units of 8 luma samples
     localparam [9:0]  DEFAULT_PIC_WIDTH  = 10'd480;
@@ -80,6 +81,7 @@ module reg_block #(
 
     wire hit_pic_size = (word == WORD_PIC_SIZE);
     wire hit_split    = (word == WORD_SPLIT_RULES);
+    wire hit_status   = (word == WORD_STATUS);
     wire hit_control  = (word == WORD_CONTROL);
     wire hit_rate     = (address[15:8] == RATE_PAGE) && (rate_word < RATE_COUNT);
     wire hit_config   = hit_pic_size | hit_split | hit_control | hit_rate;
@@ -100,6 +102,10 @@ module reg_block #(
     wire start         = (state == STATE_IDLE) && request;
     wire config_write  = start && write && hit_config;
 
+    // A write to STATUS is acknowledged at once. Its data is ignored, and the
+    // crossing clears the format-error count on the clk side.
+    assign status_clear = start && write && hit_status;
+
     always @(posedge reg_clk) begin
         if (reg_rst) begin
             state    <= STATE_LOAD;
@@ -306,7 +312,7 @@ module reg_block #(
         if (hit_split) begin
             read_value = {8'd0, split_rules};
         end
-        if (word == WORD_STATUS) begin
+        if (hit_status) begin
             read_value = status;
         end
         if (hit_control) begin
diff --git a/rtl/sarissa.v b/rtl/sarissa.v
index e83294a..465b882 100644
--- a/rtl/sarissa.v
+++ b/rtl/sarissa.v
@@ -82,6 +82,7 @@ module sarissa #(
     wire         cfg_send;
     wire         cfg_sent;
     wire [31:0]  status_reg;
+    wire         status_clear;
 
     wire [3:0]   ing_wr_valid;
     wire [43:0]  ing_wr_addr;
@@ -269,19 +270,20 @@ module sarissa #(
     reg_block #(
         .LANES (LANES)
     ) u_reg_block (
-        .reg_clk   (reg_clk),
-        .reg_rst   (reg_rst),
-        .scan_en   (scan_en),
-        .reg_req   (reg_req),
-        .reg_write (reg_write),
-        .reg_addr  (reg_addr),
-        .reg_wdata (reg_wdata),
-        .reg_ack   (reg_ack),
-        .reg_rdata (reg_rdata),
-        .cfg_bits  (cfg_bits),
-        .cfg_send  (cfg_send),
-        .cfg_sent  (cfg_sent),
-        .status    (status_reg)
+        .reg_clk      (reg_clk),
+        .reg_rst      (reg_rst),
+        .scan_en      (scan_en),
+        .reg_req      (reg_req),
+        .reg_write    (reg_write),
+        .reg_addr     (reg_addr),
+        .reg_wdata    (reg_wdata),
+        .reg_ack      (reg_ack),
+        .reg_rdata    (reg_rdata),
+        .cfg_bits     (cfg_bits),
+        .cfg_send     (cfg_send),
+        .cfg_sent     (cfg_sent),
+        .status       (status_reg),
+        .status_clear (status_clear)
     );
 
     config_sync u_config_sync (
@@ -291,6 +293,7 @@ module sarissa #(
         .cfg_send     (cfg_send),
         .cfg_sent     (cfg_sent),
         .status_reg   (status_reg),
+        .status_clear (status_clear),
         .clk          (clk),
         .rst          (rst),
         .scan_en      (scan_en),
