--- a/tb/rtmr_slice_tb.v
+++ b/tb/rtmr_slice_tb.v
@@ -20,7 +20,7 @@
     localparam [5:0] R_LOG_STATUS = 6'h10;
     localparam [5:0] R_LOG_DATA = 6'h11;
 
-    localparam [31:0] ID_VALUE = 32'h534C_0001;
+    localparam [31:0] ID_VALUE = 32'h534C_0002;
     localparam [31:0] CTRL_RESET = 32'h0000_0425;
 
     localparam KIND_IDLE = 1;
@@ -1582,11 +1582,238 @@
         end
     endtask
 
+    // run_lost: STATUS read in even and EVENTS in odd access cycles while watch_on is set,
+    // with a CTRL write taking the place of one read when watch_ctrl offers it
+
+    reg        watch_on;
+    reg        watch_bit;
+    reg        watch_running;
+    reg        watch_left;
+    reg        watch_write;
+    reg [31:0] watch_wdata;
+    reg [31:0] watch_status;
+    integer    watch_id [0:15];
+    integer    watch_cycle [0:15];
+    integer    watch_kind [0:15];
+    integer    watch_head;
+    integer    watch_fill;
+
+    initial begin
+        watch_on = 1'b0;
+        watch_bit = 1'b0;
+        watch_running = 1'b0;
+        watch_left = 1'b0;
+        watch_write = 1'b0;
+        watch_wdata = 32'd0;
+        watch_status = 32'd0;
+        watch_head = 0;
+        watch_fill = 0;
+    end
+
+    // Bit 6 of an EVENTS read must be 1 exactly when an earlier STATUS read of the watch
+    // found the lane out of RUN after one that found it in RUN, and the starting value
+    // otherwise. The STATUS read just before each EVENTS read makes this cycle-exact.
+    always @(negedge tx_clk) begin : watcher
+        integer id;
+        integer access;
+        integer slot;
+        reg [31:0] data;
+        while (watch_fill > 0 && result_done[watch_id[watch_head]]) begin
+            data = result_data[watch_id[watch_head]];
+            if (watch_kind[watch_head] == 0) begin
+                watch_status = data;
+                if (data[2]) watch_running = 1'b1;
+                else if (watch_running) watch_left = 1'b1;
+            end else if (watch_kind[watch_head] == 1 && data[6] !== (watch_left | watch_bit)) begin
+                $display("BENCH FAIL EVENTS 0x%08h in access cycle %0d, %0s", data, watch_cycle[watch_head],
+                         watch_left ? "after a STATUS read found the lane out of RUN" : "before any STATUS read found the lane out of RUN");
+                finish_fail;
+            end
+            watch_head = (watch_head + 1) % 16;
+            watch_fill = watch_fill - 1;
+        end
+
+        if (watch_on && tx_rst_n) begin
+            access = tx_cycle + 3;
+            slot = (watch_head + watch_fill) % 16;
+            if (watch_write) begin
+                reg_queue(access - 1, 1'b1, R_CTRL, watch_wdata, id);
+                watch_kind[slot] = 2;
+                watch_write = 1'b0;
+            end else begin
+                reg_queue(access - 1, 1'b0, (access % 2) ? R_EVENTS : R_STATUS, 32'd0, id);
+                watch_kind[slot] = access % 2;
+            end
+            watch_id[slot] = id;
+            watch_cycle[slot] = access;
+            watch_fill = watch_fill + 1;
+        end
+    end
+
+    task watch_start;
+        input expected;
+        begin
+            watch_bit = expected;
+            watch_running = 1'b0;
+            watch_left = 1'b0;
+            watch_on = 1'b1;
+        end
+    endtask
+
+    task watch_stop;
+        begin
+            watch_on = 1'b0;
+            while (watch_fill > 0) @(negedge tx_clk);
+        end
+    endtask
+
+    task watch_ctrl;
+        input [31:0] value;
+        begin
+            watch_wdata = value;
+            watch_write = 1'b1;
+            while (watch_write) @(negedge tx_clk);
+        end
+    endtask
+
+    // restart causes that can be placed to the cycle
+    localparam CAUSE_RESTART = 0;
+    localparam CAUSE_DISABLE = 1;
+    localparam CAUSE_RX_RESET = 2;
+
+    function [31:0] cause_data;
+        input integer cause;
+        begin
+            cause_data = (cause == CAUSE_RESTART) ? (CTRL_RESET | 32'h2) : (CTRL_RESET & ~32'h1);
+        end
+    endfunction
+
+    // The cause is a CTRL write in access cycle start + 2, or the receive reset falling inside
+    // that cycle. STATUS is read in the other access cycles from start to start + 11, and
+    // delay returns k - start - 2, where k is the first of them to read running 0.
+    task automatic find_leave;
+        input  integer cause;
+        output integer delay;
+        integer ids [0:11];
+        integer start;
+        integer n;
+        reg [31:0] data;
+        begin
+            start = tx_cycle + 6;
+            for (n = 0; n < 12; n = n + 1) begin
+                if (n == 2 && cause != CAUSE_RX_RESET) reg_queue(start + n - 1, 1'b1, R_CTRL, cause_data(cause), ids[n]);
+                else reg_queue(start + n - 1, 1'b0, R_STATUS, 32'd0, ids[n]);
+            end
+            if (cause == CAUSE_RX_RESET) drop_rx_at(start + 2);
+            delay = -1;
+            for (n = 0; n < 12; n = n + 1) begin
+                reg_wait(ids[n], data);
+                if (n != 2 || cause == CAUSE_RX_RESET) begin
+                    if (!data[2] && delay < 0) delay = n - 2;
+                    if (!data[2] && n <= 2 || data[2] && delay >= 0) begin
+                        $display("BENCH FAIL STATUS 0x%08h in access cycle %0d from restart cause %0d", data, n - 2, cause);
+                        finish_fail;
+                    end
+                end
+            end
+            if (delay < 0) begin
+                $display("BENCH FAIL lane still in RUN 9 cycles after restart cause %0d", cause);
+                finish_fail;
+            end
+        end
+    endtask
+
+    // The cause placed as in find_leave, with k its first cycle out of RUN. EVENTS is read in
+    // every access cycle from start to start + 11 except for STATUS reads in k - 1 and k + 2
+    // and a W1C of EVENTS with clear_data in k + offset. Bit 6 must follow the register
+    // rules from its value before: the W1C clears it at the end of its cycle, and the set at
+    // the end of k wins over it.
+    task automatic leave_events;
+        input integer cause;
+        input integer delay;
+        input integer offset;
+        input [31:0]  clear_data;
+        input         prior_bit;
+        integer ids [0:11];
+        integer kind [0:11];
+        integer start;
+        integer leave;
+        integer access;
+        integer n;
+        reg [31:0] data;
+        reg expected;
+        begin
+            start = tx_cycle + 6;
+            leave = start + 2 + delay;
+            for (n = 0; n < 12; n = n + 1) begin
+                access = start + n;
+                if (n == 2 && cause != CAUSE_RX_RESET) begin
+                    kind[n] = 2;
+                    reg_queue(access - 1, 1'b1, R_CTRL, cause_data(cause), ids[n]);
+                end else if (clear_data != 0 && access == leave + offset) begin
+                    kind[n] = 3;
+                    reg_queue(access - 1, 1'b1, R_EVENTS, clear_data, ids[n]);
+                end else if (access == leave - 1 || access == leave + 2) begin
+                    kind[n] = 0;
+                    reg_queue(access - 1, 1'b0, R_STATUS, 32'd0, ids[n]);
+                end else begin
+                    kind[n] = 1;
+                    reg_queue(access - 1, 1'b0, R_EVENTS, 32'd0, ids[n]);
+                end
+            end
+            if (cause == CAUSE_RX_RESET) drop_rx_at(start + 2);
+
+            expected = prior_bit;
+            for (n = 0; n < 12; n = n + 1) begin
+                access = start + n;
+                reg_wait(ids[n], data);
+                if (kind[n] == 0 && data[2] !== (access < leave)) begin
+                    $display("BENCH FAIL STATUS 0x%08h in cycle k%0s%0d of restart cause %0d, measured k differs",
+                             data, access < leave ? "-" : "+", access < leave ? leave - access : access - leave, cause);
+                    finish_fail;
+                end
+                if (kind[n] == 1 && data[6] !== expected) begin
+                    $display("BENCH FAIL EVENTS 0x%08h in cycle k%0s%0d of restart cause %0d, run_lost %0d before, W1C 0x%02h in k%0s%0d",
+                             data, access < leave ? "-" : "+", access < leave ? leave - access : access - leave, cause,
+                             prior_bit, clear_data, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+                    finish_fail;
+                end
+                if (kind[n] == 3 && clear_data[6]) expected = 1'b0;
+                if (access == leave) expected = 1'b1;
+            end
+        end
+    endtask
+
+    task rejoin;
+        input integer cause;
+        input integer previous;
+        begin
+            wait_tx(40);
+            if (cause == CAUSE_DISABLE) reg_write(R_CTRL, CTRL_RESET);
+            rx_rst_n = 1'b1;
+            wait_resync(previous);
+            wait_data(3);
+        end
+    endtask
+
+    // waits for comp_active to fall, then a few cycles more for the watch
+    task wait_leave;
+        input integer limit;
+        integer from;
+        begin
+            from = tx_cycle;
+            while (comp_active === 1'b1 && tx_cycle < from + limit) @(negedge tx_clk);
+            wait_tx(12);
+        end
+    endtask
+
     // load and start
 
     task load_case;
         begin
-            case_name = test_name == "restart_request" ? "registers" : test_name;
+            if (test_name == "restart_request") case_name = "registers";
+            else if (test_name == "run_lost") case_name = "framing";
+            else case_name = test_name;
             $sformat(file_name, "tests/cases/%0s_rx.hex", case_name);
             $readmemh(file_name, rx_words);
             $sformat(file_name, "tests/cases/%0s_cw.hex", case_name);
@@ -1705,6 +1932,7 @@
     real gap_max;
     integer sweep_base;
     reg [31:0] gap_seen;
+    integer leave_delay [0:2];
 
     initial begin
         #2;
@@ -1736,6 +1964,7 @@
             measure_latency = 1'b0;
             require(restarts_seen == 0 && syncs == 1, "lane restarted during the workload");
             expect_count(R_CNT_RESTARTS, 0);
+            reg_expect(R_EVENTS, 32'h40, 32'h0);
             expect_count(R_CNT_SKP_INSERTED, 0);
             expect_count(R_CNT_SKP_DELETED, 0);
             $display("occupancy %0.2f words, latency with fill %0.2f cycles over %0d bytes",
@@ -1808,7 +2037,7 @@
                 $display("BENCH FAIL %0d codewords counted with codeword %0d at the pins", data, cw_at_pins);
                 finish_fail;
             end
-            reg_expect(R_EVENTS, 32'h3F, 32'h32);
+            reg_expect(R_EVENTS, 32'h7F, 32'h72);
             if (event_count[1] != 13 || event_count[0] != 0 || event_count[2] != 0) begin
                 $display("BENCH FAIL stat_event pulses %0d %0d %0d, expected 0 13 0",
                          event_count[0], event_count[1], event_count[2]);
@@ -1834,6 +2063,7 @@
                      occupancy_min, occupancy_max, total_inserted, total_deleted);
             require(occupancy_min > 8 && occupancy_max < 60, "occupancy left 9 to 59 words");
             require(restarts_seen == 0 && event_count[2] == 0, "lane restarted");
+            reg_expect(R_EVENTS, 32'h40, 32'h0);
             if (rx_ppm > 0.0) require(total_deleted - total_inserted > 150, "deletions do not follow the fast receive clock");
             else require(total_inserted - total_deleted > 150, "insertions do not follow the slow receive clock");
             finish_pass;
@@ -1854,6 +2084,7 @@
             require(offset_seen == {145{1'b1}}, "realignment offset did not take every value");
             require(delete_seen == {25{1'b1}}, "deletes of 4 missed a pair of byte phases");
             require(restarts_seen == 0, "lane restarted");
+            reg_expect(R_EVENTS, 32'h40, 32'h0);
             finish_pass;
         end
 
@@ -1874,6 +2105,7 @@
             require(tag_seen[9:1] == 9'h1FF, "a poison case was not reached");
             require(event_count[1] == 15, "uncorrectable events");
             require(restarts_seen == 0, "lane restarted");
+            reg_expect(R_EVENTS, 32'h40, 32'h0);
             finish_pass;
         end
 
@@ -1890,7 +2122,7 @@
             while (comp_active === 1'b1 && tx_cycle < cycle + 32 * 200) @(negedge tx_clk);
             require(comp_active === 1'b0, "no overflow with the buffer filling");
             $display("overflow restart at occupancy %0d after %0d cycles", occupancy_max, tx_cycle - cycle);
-            reg_expect(R_EVENTS, 32'h0C, 32'h04);
+            reg_expect(R_EVENTS, 32'h4C, 32'h44);
             reg_write(R_EVENTS, 32'h3F);
             require(event_count[2] == 1, "one overflow event pulse");
             require(occupancy_max >= 55 && occupancy_max <= 60, "overflow near 60 words");
@@ -1904,7 +2136,7 @@
             while (comp_active === 1'b1 && tx_cycle < cycle + 32 * 200) @(negedge tx_clk);
             require(comp_active === 1'b0, "no underflow with the buffer draining");
             $display("underflow restart at occupancy %0d after %0d cycles", occupancy_min, tx_cycle - cycle);
-            reg_expect(R_EVENTS, 32'h0C, 32'h08);
+            reg_expect(R_EVENTS, 32'h4C, 32'h48);
             reg_write(R_EVENTS, 32'h3F);
             require(event_count[2] == 2, "one underflow event pulse");
             require(occupancy_min >= 8 && occupancy_min <= 10, "underflow at 8 words");
@@ -1919,7 +2151,7 @@
             cycle = tx_cycle;
             while (comp_active === 1'b1 && tx_cycle < cycle + 32 * 12) @(negedge tx_clk);
             require(comp_active === 1'b0, "no restart for a request without a response");
-            reg_expect(R_EVENTS, 32'h0C, 32'h08);
+            reg_expect(R_EVENTS, 32'h4C, 32'h48);
             require(event_count[2] == 3, "one underflow event pulse");
             wait_resync(prior);
             wait_data(6);
@@ -1999,7 +2231,7 @@
             wait_data(10);
             require(restarts_seen == 2, "one restart after the second receive reset");
             expect_count(R_CNT_RESTARTS, 2);
-            reg_expect(R_EVENTS, 32'h1, 32'h0);
+            reg_expect(R_EVENTS, 32'h41, 32'h40);
             require(event_count[0] == 0, "framing lost on a receive reset");
 
             // transmit reset alone, with requests and decisions offered inside it
@@ -2035,6 +2267,7 @@
             expect_count(R_CNT_RESTARTS, 0);
             reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 32);
             reg_expect(R_STATUS, 32'h0000_000F, 32'h0000_0006);
+            reg_expect(R_EVENTS, 32'h40, 32'h0);
             finish_pass;
         end
 
@@ -2046,7 +2279,7 @@
             require(event_count[0] == 2, "two losses of framing");
             require(restarts_seen == 2 && syncs == 3, "two restarts, data resumed after each");
             expect_count(R_CNT_RESTARTS, 2);
-            reg_expect(R_EVENTS, 32'h0D, 32'h01);
+            reg_expect(R_EVENTS, 32'h4D, 32'h41);
             reg_expect(R_STATUS, 32'h0000_000F, 32'h0000_0006);
             require(b_cw >= cw_count - 8, "output stopped before the end of the case");
             finish_pass;
@@ -2345,7 +2578,7 @@
                 require(restarts_seen == step + 1, "one restart for a receive reset against a request");
                 expect_count(R_CNT_RESTARTS, counted + 1);
             end
-            reg_expect(R_EVENTS, 32'h1, 32'h0);
+            reg_expect(R_EVENTS, 32'h41, 32'h40);
 
             // A second restart write 1 to 20 cycles after the first meets the lane in FLUSH, CLEAR
             // or FILL. FLUSH lasts at least 5 cycles and joins the restart in progress, CLEAR finishes
@@ -2454,6 +2687,7 @@
                 wait_data(3);
             end
             require(restarts_seen == 3, "three restarts");
+            reg_expect(R_EVENTS, 32'h40, 32'h40);
             if (late_requests != 0) begin
                 $display("BENCH FAIL %0d of 3 restart causes let a request reach the pins after comp_active fell",
                          late_requests);
@@ -2462,6 +2696,189 @@
             finish_pass;
         end
 
+        else if (test_name == "run_lost") begin
+            // Never in RUN: the first cycle out of the transmit reset, a restart and a disabled
+            // lane in FLUSH, a receive reset while locked, and a restart in CLEAR or FILL.
+            wait_tx(8);
+            release_tx(R_EVENTS, data);
+            require(data == 0, "EVENTS not 0 in the first cycle after the transmit reset");
+            reg_expect(R_ID, 32'hFFFF_FFFF, ID_VALUE);
+            watch_start(1'b0);
+            watch_ctrl(CTRL_RESET | 32'h2);
+            wait_tx(16);
+            watch_ctrl(CTRL_RESET & ~32'h1);
+            release_rx;
+            while (!watch_status[1]) @(negedge tx_clk);
+            wait_tx(40);
+            rx_rst_n = 1'b0;
+            wait_tx(30);
+            rx_rst_n = 1'b1;
+            while (!watch_status[1]) @(negedge tx_clk);
+            watch_ctrl(CTRL_RESET);
+            wait_tx(12);
+            watch_ctrl(CTRL_RESET | 32'h2);
+            wait_tx(12);
+            watch_stop;
+            require(!watch_running, "lane reached RUN before the last restart of the bring-up");
+            reg_expect(R_EVENTS, 32'h7F, 32'h0);
+
+            // the case's two losses of framing, at its slip and at four missed alignment words
+            for (n = 0; n < 2; n = n + 1) begin
+                step = restarts_seen;
+                watch_start(1'b0);
+                cycle = tx_cycle;
+                while (restarts_seen == step && tx_cycle < cycle + 32 * 60) @(negedge tx_clk);
+                wait_tx(12);
+                watch_stop;
+                prior = syncs;
+                require(watch_running && watch_left, "no STATUS read saw the lane in RUN and then out of it at a loss of framing");
+                reg_expect(R_EVENTS, 32'h7D, 32'h41);
+                require(event_count[0] == n + 1, "lane left RUN without a loss of framing");
+                if (n == 0) begin
+                    reg_write(R_EVENTS, 32'h40);
+                    reg_expect(R_EVENTS, 32'h7D, 32'h01);
+                end else begin
+                    reg_write(R_EVENTS, 32'h3F);
+                    reg_expect(R_EVENTS, 32'h7F, 32'h40);
+                    reg_write(R_EVENTS, 32'h40);
+                    reg_expect(R_EVENTS, 32'h7F, 32'h00);
+                end
+            end
+            wait_resync(prior);
+            wait_data(4);
+
+            // the first cycle out of RUN for a restart write, lane_enable written 0 and a receive
+            // reset, then EVENTS around it
+            for (n = 0; n < 3; n = n + 1) begin
+                prior = syncs;
+                find_leave(n, leave_delay[n]);
+                rejoin(n, prior);
+                reg_expect(R_EVENTS, 32'h4D, 32'h40);
+                reg_write(R_EVENTS, 32'h40);
+                prior = syncs;
+                leave_events(n, leave_delay[n], 0, 32'd0, 1'b0);
+                rejoin(n, prior);
+                reg_expect(R_EVENTS, 32'h4D, 32'h40);
+            end
+            $display("first cycle out of RUN %0d, %0d and %0d cycles after a restart write, a lane_enable write and the receive reset",
+                     leave_delay[0], leave_delay[1], leave_delay[2]);
+
+            // W1C one cycle before, in and one cycle after the set, and a W1C of bits 5:0 after it
+            prior = syncs;
+            leave_events(CAUSE_RX_RESET, leave_delay[2], -1, 32'h40, 1'b1);
+            rejoin(CAUSE_RX_RESET, prior);
+            reg_write(R_EVENTS, 32'h40);
+            prior = syncs;
+            leave_events(CAUSE_RX_RESET, leave_delay[2], 0, 32'h40, 1'b0);
+            rejoin(CAUSE_RX_RESET, prior);
+            reg_write(R_EVENTS, 32'h40);
+            prior = syncs;
+            leave_events(CAUSE_RX_RESET, leave_delay[2], 1, 32'h40, 1'b0);
+            rejoin(CAUSE_RX_RESET, prior);
+            reg_expect(R_EVENTS, 32'h40, 32'h0);
+            prior = syncs;
+            leave_events(CAUSE_RX_RESET, leave_delay[2], 1, 32'h3F, 1'b0);
+            rejoin(CAUSE_RX_RESET, prior);
+            reg_write(R_EVENTS, 32'h40);
+            prior = syncs;
+            leave_events(CAUSE_RESTART, leave_delay[0], 0, 32'h40, 1'b0);
+            rejoin(CAUSE_RESTART, prior);
+            reg_expect(R_EVENTS, 32'h4D, 32'h40);
+
+            // receive reset with the recovered clock stopped
+            reg_write(R_EVENTS, 32'h40);
+            prior = syncs;
+            watch_start(1'b0);
+            rx_clk_enable = 1'b0;
+            wait_tx(3);
+            rx_rst_n = 1'b0;
+            wait_leave(12);
+            watch_stop;
+            require(watch_left, "no STATUS read saw the lane leave RUN in a receive reset with rx_clk stopped");
+            reg_expect(R_EVENTS, 32'h4D, 32'h40);
+            wait_tx(100);
+            rx_clk_enable = 1'b1;
+            repeat (30) @(negedge rx_clk);
+            rx_rst_n = 1'b1;
+            wait_resync(prior);
+            wait_data(3);
+
+            // overflow and underflow restarts from forced adjustments against the clock difference
+            reg_write(R_EVENTS, 32'h7F);
+            prior = syncs;
+            watch_start(1'b0);
+            rx_period = period_ns / (1.0 + 5200.0e-6);
+            force_enable = 1'b1;
+            force_adj = 4;
+            wait_leave(32 * 200);
+            watch_stop;
+            require(watch_left, "no overflow restart with the buffer filling");
+            rx_period = period_ns / (1.0 - 5200.0e-6);
+            force_adj = -4;
+            reg_expect(R_EVENTS, 32'h7F, 32'h44);
+            reg_write(R_EVENTS, 32'h3F);
+            reg_expect(R_EVENTS, 32'h7F, 32'h40);
+            reg_write(R_EVENTS, 32'h40);
+            reg_expect(R_EVENTS, 32'h7F, 32'h00);
+            wait_resync(prior);
+            prior = syncs;
+            watch_start(1'b0);
+            wait_leave(32 * 200);
+            watch_stop;
+            require(watch_left, "no underflow restart with the buffer draining");
+            rx_period = period_ns;
+            force_enable = 1'b0;
+            reg_expect(R_EVENTS, 32'h7F, 32'h48);
+            reg_write(R_EVENTS, 32'h40);
+            reg_expect(R_EVENTS, 32'h7F, 32'h08);
+            reg_write(R_EVENTS, 32'h08);
+            wait_resync(prior);
+            wait_data(6);
+
+            // underflow from a request left without a response
+            prior = syncs;
+            watch_start(1'b0);
+            withhold_next = 1'b1;
+            wait_leave(32 * 12);
+            watch_stop;
+            require(watch_left, "no restart for a request without a response");
+            reg_expect(R_EVENTS, 32'h7F, 32'h48);
+            wait_resync(prior);
+            wait_data(4);
+            require(event_count[2] == 3, "one overflow and two underflow event pulses");
+
+            // A transmit reset in RUN clears the bit and never sets it. EVENTS is read in the first
+            // cycles out of the reset and watched until the lane runs again.
+            prior = syncs;
+            require(comp_active === 1'b1, "lane not in RUN before the transmit reset");
+            @(negedge tx_clk);
+            #(0.1 * tx_period);
+            tx_rst_n = 1'b0;
+            wait_tx(12);
+            @(negedge tx_clk);
+            cycle = tx_cycle + 1;
+            for (n = 0; n < 10; n = n + 1) reg_queue(cycle + n, 1'b0, (n % 3 == 2) ? R_STATUS : R_EVENTS, 32'd0, ids[n]);
+            @(negedge tx_clk);
+            #(0.1 * tx_period);
+            tx_rst_n = 1'b1;
+            for (n = 0; n < 10; n = n + 1) begin
+                reg_wait(ids[n], data);
+                if (n % 3 != 2 && data != 0 || n % 3 == 2 && data[2] !== 1'b0) begin
+                    $display("BENCH FAIL %0s 0x%08h in access cycle %0d after the transmit reset",
+                             n % 3 == 2 ? "STATUS" : "EVENTS", data, n + 1);
+                    finish_fail;
+                end
+            end
+            watch_start(1'b0);
+            wait_resync(prior);
+            wait_data(4);
+            watch_stop;
+            require(watch_running && !watch_left, "lane did not return to RUN after the transmit reset");
+            reg_expect(R_EVENTS, 32'h7F, 32'h0);
+            expect_count(R_CNT_RESTARTS, 0);
+            finish_pass;
+        end
+
         else begin
             $display("BENCH FAIL unknown run %0s", test_name);
             finish_fail;
--- a/tb/rtmr_top_tb.v
+++ b/tb/rtmr_top_tb.v
@@ -2624,7 +2624,7 @@
             for (j = 0; j < NL; j = j + 1) begin
                 drain_log(j, 1);
                 check_counters(j, 0);
-                reg_expect(j, EVENTS, (sent_corrected[j] > 0) ? 32'h10 : 32'h0, 32'h3F);
+                reg_expect(j, EVENTS, (sent_corrected[j] > 0) ? 32'h10 : 32'h0, 32'h7F);
             end
             check_unpaired(4'b0000);
             check_lanes_up;
@@ -2750,7 +2750,7 @@
             cycles(300);
             for (j = 0; j < NL; j = j + 1) begin
                 check_counters(j, 0);
-                reg_expect(j, EVENTS, 32'h10, 32'h1F);
+                reg_expect(j, EVENTS, 32'h10, 32'h5F);
                 reg_read(j, STATUS, data);
                 if (data[14:8] < 20 || data[14:8] > 44) begin
                     $display("ERROR lane %0d: occupancy %0d words after compensation", j, data[14:8]);
@@ -2837,7 +2837,7 @@
             cycles(300);
             for (j = 0; j < NL; j = j + 1) begin
                 check_counters(j, 0);
-                reg_expect(j, EVENTS, 32'h10, 32'h1F);
+                reg_expect(j, EVENTS, 32'h10, 32'h5F);
             end
             check_unpaired(4'b0000);
             check_lanes_up;
@@ -3198,6 +3198,7 @@
                 check_counters(j, (j == 7) ? 1 : 0);
             end
             for (j = 0; j < NL; j = j + 1) begin
+                reg_expect(j, EVENTS, (j == 7) ? 32'h40 : 32'h0, 32'h40);
                 if (sent_uncorrectable[j] > 0) begin
                     reg_expect(j, EVENTS, 32'h2, 32'h2F);
                     reg_expect(T_TOP, EVENT_BASE + j, 32'h2, 32'h7);
@@ -3298,7 +3299,7 @@
             for (j = 0; j < NL; j = j + 1) begin
                 reg_expect(j, CTRL, (j == 2) ? 32'h521 : 32'h525, 32'hFFFFFFFF);
                 reg_expect(j, STATUS, 32'h6, 32'h7);
-                reg_expect(j, EVENTS, 32'h0, 32'h3D);
+                reg_expect(j, EVENTS, 32'h40, 32'h7D);
                 reg_read(j, CNT_RESTARTS, value);
                 if (value == 0 || cm_restarts[j] == 0) begin
                     $display("ERROR lane %0d: CNT_RESTARTS %0d, %0d restarts seen at the port, after its PHY reset", j, value, cm_restarts[j]);
@@ -3378,7 +3379,7 @@
             cycles(300);
             for (j = 0; j < NL; j = j + 1) begin
                 check_counters(j, 0);
-                reg_expect(j, EVENTS, 32'h0, 32'h3F);
+                reg_expect(j, EVENTS, 32'h0, 32'h7F);
             end
             check_unpaired(4'b0000);
             check_lanes_up;
@@ -3434,7 +3435,7 @@
             cycles(300);
             for (j = 0; j < NL; j = j + 1) begin
                 reg_read(j, EVENTS, value);
-                if (value[0] != (j == 1 || j == 4 || j == 7) || value[3:2] != 2'b00) begin
+                if (value[0] != (j == 1 || j == 4 || j == 7) || value[3:2] != 2'b00 || value[6] != (j == 1 || j == 4 || j == 7)) begin
                     $display("ERROR lane %0d: EVENTS %h after framing case", j, value);
                     note_error;
                 end
@@ -3491,7 +3492,7 @@
             cycles(4 * 32);
             for (j = 0; j < NL; j = j + 1) begin
                 reg_read(j, EVENTS, value);
-                if (value[3] != (j == 2) || value[2] != (j == 4 || j == 5)) begin
+                if (value[3] != (j == 2) || value[2] != (j == 4 || j == 5) || value[6] != (j == 2 || j == 4 || j == 5)) begin
                     $display("ERROR lane %0d: EVENTS %h after buffer limits", j, value);
                     note_error;
                 end
@@ -4021,7 +4022,7 @@
             burst_expect(OP_READ, T_TOP, 8'hF8, 16);
             for (j = 0; j < NL; j = j + 1) begin
                 burst_fill(32'h0, 32'hFFFFFFFF);
-                burst_value[0] = 32'h534C0001;
+                burst_value[0] = 32'h534C0002;
                 burst_value[1] = 32'h425;
                 burst_value[2] = 32'h20;
                 burst_mask[3] = 32'hFFFF80F1;
@@ -4035,7 +4036,7 @@
             burst_fill(32'h0, 32'hFFFFFFFF);
             burst_expect(OP_READ, 4'd3, 8'h3C, 8);
             burst_fill(32'h0, 32'hFFFFFFFF);
-            burst_value[8] = 32'h534C0001;
+            burst_value[8] = 32'h534C0002;
             burst_value[9] = 32'h425;
             burst_value[10] = 32'h20;
             burst_mask[11] = 32'h0;
@@ -4111,7 +4112,7 @@
             reg_write(5, 8'h3F, 32'hFFFFFFFF);
             reg_write(5, 8'h40, 32'hFFFFFFFF);
             reg_write(5, 8'hFF, 32'hFFFFFFFF);
-            reg_expect(5, ID, 32'h534C0001, 32'hFFFFFFFF);
+            reg_expect(5, ID, 32'h534C0002, 32'hFFFFFFFF);
             reg_expect(5, STATUS, 32'h6, 32'h8007);
             reg_expect(5, 8'h0B, 32'h0, 32'hFFFFFFFF);
             reg_expect(5, 8'h3F, 32'h0, 32'hFFFFFFFF);
@@ -4184,6 +4185,7 @@
                 $display("ERROR lane 3: CNT_RESTARTS %0d, %0d restarts seen at the port, after restart writes", value, cm_restarts[3]);
                 note_error;
             end
+            reg_expect(3, EVENTS, 32'h40, 32'h7D);
 
             // refused packets, each followed by the stream staying in step
             refused(4'h0, 4'd2, 8'd1, 0, 4'd1);
@@ -4396,7 +4398,7 @@
                     $display("ERROR lane %0d: realignment offset took only %0d of 145 values", j, offsets_count(j));
                     note_error;
                 end
-                reg_expect(j, EVENTS, 32'h0, 32'h3F);
+                reg_expect(j, EVENTS, 32'h0, 32'h7F);
             end
             check_unpaired(4'b0000);
             check_lanes_up;
@@ -4405,6 +4407,168 @@
         end
     endtask
 
+    // a restart or a disabled lane written through the configuration stream
+    task leave_by_write;
+        input integer k;
+        input [31:0] control;
+        integer seen;
+        integer waited;
+        begin
+            rok[k] = 1'b1;
+            seen = cm_restarts[k];
+            reg_write(k, CTRL, control);
+            waited = 0;
+            while (waited < 400 && cm_restarts[k] == seen) begin
+                cycles(1);
+                waited = waited + 1;
+            end
+            if (!control[0]) begin
+                reg_expect(k, STATUS, 32'h8, 32'hC);
+                reg_expect(k, EVENTS, 32'h40, 32'h7F);
+                reg_write(k, CTRL, 32'h425);
+            end
+            wait_running(8'd1 << k, 1500);
+            rok[k] = 1'b0;
+        end
+    endtask
+
+    task broadcast_restart;
+        integer j;
+        integer waited;
+        integer seen [0:NL-1];
+        reg done;
+        begin
+            for (j = 0; j < NL; j = j + 1) begin
+                seen[j] = cm_restarts[j];
+            end
+            rok = 8'hFF;
+            reg_write(T_ALL, CTRL, 32'h427);
+            waited = 0;
+            done = 1'b0;
+            while (waited < 400 && !done) begin
+                cycles(1);
+                waited = waited + 1;
+                done = 1'b1;
+                for (j = 0; j < NL; j = j + 1) begin
+                    if (cm_restarts[j] == seen[j]) begin
+                        done = 1'b0;
+                    end
+                end
+            end
+            wait_running(8'hFF, 2000);
+            rok = 8'h00;
+        end
+    endtask
+
+    task run_run_lost;
+        integer j;
+        begin
+            setup_done = 1'b1;
+            bring_up;
+            cycles(4 * 32);
+            burst_fill(32'h0, 32'hFFFFFFFF);
+            burst_value[0] = 32'h534C0002;
+            burst_value[1] = 32'h425;
+            burst_value[2] = 32'h20;
+            burst_value[3] = 32'h6;
+            burst_mask[3] = 32'hF;
+            burst_mask[7] = 32'h0;
+            burst_mask[8] = 32'h0;
+            burst_mask[10] = 32'h0;
+            burst_expect(OP_READ, 4'd2, 8'h00, 12);
+            for (j = 0; j < NL; j = j + 1) begin
+                reg_expect(j, EVENTS, 32'h0, 32'h7F);
+            end
+            reg_write(T_TOP, IRQ_MASK, 32'hFF);
+
+            // A restart of lane 2 sets its run_lost alone and gives the top no event. Bits 5:0
+            // written with 1 leave it, bit 6 clears it.
+            leave_by_write(2, 32'h427);
+            reg_expect(2, EVENTS, 32'h40, 32'h7F);
+            reg_expect(3, EVENTS, 32'h0, 32'h7F);
+            reg_expect(T_TOP, EVENT_BASE + 2, 32'h0, 32'hFFFFFFFF);
+            reg_expect(T_TOP, EVENT_SUMMARY, 32'h0, 32'hFF);
+            expect_irq(1'b0);
+            reg_write(2, EVENTS, 32'h3F);
+            reg_expect(2, EVENTS, 32'h40, 32'h7F);
+            reg_write(2, EVENTS, 32'h40);
+            reg_expect(2, EVENTS, 32'h0, 32'h7F);
+
+            // lane 5 held disabled, lane 6 through a PHY reset
+            leave_by_write(5, 32'h424);
+            reg_expect(5, EVENTS, 32'h40, 32'h7F);
+            reg_expect(4, EVENTS, 32'h0, 32'h7F);
+            rok[6] = 1'b1;
+            phy_rst_n[6] = 1'b0;
+            cycles(60);
+            reg_expect(6, STATUS, 32'h1, 32'h7);
+            phy_rst_n[6] = 1'b1;
+            wait_running(8'h40, 1500);
+            rok[6] = 1'b0;
+            reg_expect(6, EVENTS, 32'h40, 32'h7F);
+            reg_expect(T_TOP, EVENT_BASE + 6, 32'h0, 32'hFFFFFFFF);
+
+            // lane 1 loses framing: the top sees framing lost, the slice also run_lost
+            rok[1] = 1'b1;
+            c = gen_cw[1] + 2;
+            for (j = 0; j < 4; j = j + 1) begin
+                force_align(1, c + j);
+            end
+            cycles(8 * 32);
+            wait_running(8'h02, 2000);
+            rok[1] = 1'b0;
+            reg_expect(1, EVENTS, 32'h41, 32'h7F);
+            reg_expect(T_TOP, EVENT_BASE + 1, 32'h1, 32'hFFFFFFFF);
+            expect_irq(1'b1);
+            reg_write(1, EVENTS, 32'h40);
+            reg_expect(1, EVENTS, 32'h01, 32'h7F);
+            reg_write(1, EVENTS, 32'h01);
+            reg_write(T_TOP, EVENT_BASE + 1, 32'h1);
+            reg_expect(T_TOP, EVENT_SUMMARY, 32'h0, 32'hFF);
+            expect_irq(1'b0);
+
+            // broadcast restart, then a broadcast W1C
+            broadcast_restart;
+            for (j = 0; j < NL; j = j + 1) begin
+                reg_expect(j, EVENTS, 32'h40, 32'h7F);
+            end
+            reg_expect(T_TOP, EVENT_SUMMARY, 32'h0, 32'hFF);
+            reg_write(T_ALL, EVENTS, 32'h40);
+            for (j = 0; j < NL; j = j + 1) begin
+                reg_expect(j, EVENTS, 32'h0, 32'h7F);
+            end
+
+            // rst_n with every lane in RUN and run_lost set: a packet presented from the first
+            // cycle after it reads 0, and no lane sets the bit on its way back to RUN
+            broadcast_restart;
+            for (j = 0; j < NL; j = j + 1) begin
+                reg_expect(j, EVENTS, 32'h40, 32'h7F);
+            end
+            rok = 8'hFF;
+            cfg_gap_pct = 0;
+            @(negedge tx_clk);
+            apply_reset(7.0 * period_ns + 0.2);
+            reset_bookkeeping;
+            send_packet(OP_READ, 4'd0, EVENTS, 8'd1, 0);
+            expect_response(OP_READ, 4'd0, EVENTS, 8'd1, last_seq, 1);
+            if (rd_data[0] != 32'h0) begin
+                $display("ERROR lane 0: EVENTS %h in the first packet after rst_n", rd_data[0]);
+                note_error;
+            end
+            cfg_gap_pct = 25;
+            check_first_alignment;
+            wait_running(8'hFF, 1500);
+            rok = 8'h00;
+            cycles(4 * 32);
+            for (j = 0; j < NL; j = j + 1) begin
+                reg_expect(j, EVENTS, 32'h0, 32'h7F);
+                reg_expect(j, CNT_RESTARTS, 32'h0, 32'hFFFF);
+            end
+            check_lanes_up;
+            report_lanes;
+        end
+    endtask
+
     // watchdog
 
     initial begin
@@ -4458,6 +4622,8 @@
             run_buffer_limits;
         end else if (test_name == "offsets") begin
             run_offsets;
+        end else if (test_name == "run_lost") begin
+            run_run_lost;
         end else begin
             $display("ERROR unknown run %0s", test_name);
             errors = errors + 1;
