--- a/rtl/slice/slice_regs.v
+++ b/rtl/slice/slice_regs.v
@@ -6,7 +6,7 @@
     input             reg_req_valid,
     input             reg_req_write,
     input      [5:0]  reg_req_addr,
-    // no register field in bits 31:11 and 7:6
+    // no register field in bits 31:11 and 7
     /* verilator lint_off UNUSEDSIGNAL */
     input      [31:0] reg_req_wdata,
     /* verilator lint_on UNUSEDSIGNAL */
@@ -58,24 +58,26 @@
     localparam [5:0] ADDR_LOG_STATUS        = 6'h10;
     localparam [5:0] ADDR_LOG_DATA          = 6'h11;
 
-    localparam [31:0] SLICE_ID = 32'h534C_0001;
+    localparam [31:0] SLICE_ID = 32'h534C_0002;
 
     reg        access_valid;
     reg        access_write;
     reg [5:0]  access_addr;
-    reg [5:0]  access_wdata;
+    reg [6:0]  access_wdata;
     reg [2:0]  access_limit;
 
     reg        correct_en;
     reg [1:0]  confirm_count;
     reg [2:0]  loss_limit;
-    reg [5:0]  events;
+    reg        running_last;
+    reg [6:0]  events;
     reg [31:0] read_value;
 
     wire        write;
     wire        read;
     wire [5:0]  target_field;
-    wire [5:0]  event_set;
+    wire        run_lost;
+    wire [6:0]  event_set;
     wire [15:0] count_corrected;
     wire [15:0] count_uncorrectable;
     wire [15:0] count_skp_inserted;
@@ -96,7 +98,7 @@
     always @(posedge tx_clk) begin
         access_write <= reg_req_write;
         access_addr <= reg_req_addr;
-        access_wdata <= reg_req_wdata[5:0];
+        access_wdata <= reg_req_wdata[6:0];
         access_limit <= reg_req_wdata[10:8];
     end
 
@@ -139,14 +141,26 @@
     assign ctl_confirm_count = confirm_count == 2'd0 ? 2'd1 : confirm_count;
     assign ctl_loss_limit = loss_limit == 3'd0 ? 3'd1 : loss_limit;
 
+    // leaving RUN, whatever the cause; the reset clears running_last with running, so
+    // a transmit reset never sets run_lost
+    always @(posedge tx_clk) begin
+        if (!tx_rst_n) begin
+            running_last <= 1'b0;
+        end else begin
+            running_last <= running;
+        end
+    end
+
+    assign run_lost = running_last & ~running;
+
     // sticky events, a hardware set wins over the clear
-    assign event_set = {ev_log_overflow, ev_corrected, ev_underflow, ev_overflow, ev_uncorrectable, ev_framing_lost};
+    assign event_set = {run_lost, ev_log_overflow, ev_corrected, ev_underflow, ev_overflow, ev_uncorrectable, ev_framing_lost};
 
     always @(posedge tx_clk) begin
         if (!tx_rst_n) begin
-            events <= 6'd0;
+            events <= 7'd0;
         end else if (write && access_addr == ADDR_EVENTS) begin
-            events <= (events & ~access_wdata[5:0]) | event_set;
+            events <= (events & ~access_wdata) | event_set;
         end else begin
             events <= events | event_set;
         end
@@ -216,7 +230,7 @@
             ADDR_CTRL:              read_value = {21'd0, loss_limit, 2'd0, confirm_count, 1'b0, correct_en, 1'b0, lane_enable};
             ADDR_EB_TARGET:         read_value = {26'd0, eb_target};
             ADDR_STATUS:            read_value = {17'd0, occupancy, 4'd0, restarting, running, locked_tx & ~rx_in_reset_tx, rx_in_reset_tx};
-            ADDR_EVENTS:            read_value = {26'd0, events};
+            ADDR_EVENTS:            read_value = {25'd0, events};
             ADDR_CNT_CORRECTED:     read_value = {16'd0, count_corrected};
             ADDR_CNT_UNCORRECTABLE: read_value = {16'd0, count_uncorrectable};
             ADDR_CNT_SKP_INSERTED:  read_value = {16'd0, count_skp_inserted};
