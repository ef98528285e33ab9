diff -ruN a/rtl/lpm_ahb.v b/rtl/lpm_ahb.v
--- a/rtl/lpm_ahb.v	2026-12-22 00:14:41.070876822 +0000
+++ b/rtl/lpm_ahb.v	2026-12-22 00:14:46.222508313 +0000
@@ -27,7 +27,7 @@
     input             cmd_done,
     input       [3:0] cmd_result,
     input      [63:0] cmd_rdata,
-    input      [15:0] cmd_rdata_ext,
+    input      [20:0] cmd_rdata_ext,
 
     // CORE STATUS LEVELS
     input             core_ready,
@@ -100,6 +100,7 @@
 reg [31:0] rdata_high;
 reg        rdata_valid;
 reg [11:0] rdata_owner;
+reg  [7:0] rdata_lost;
 
 // AHB SIDE OF THE CROSSING
 reg        launch;
@@ -119,7 +120,7 @@
 // Held while ack is high. No reset, so a core reset never changes an answer in capture.
 reg  [3:0] answer_result;
 reg [63:0] answer_rdata;
-reg [12:0] answer_ext;
+reg [20:0] answer_ext;
 
 // DATA PHASE
 reg        data_valid;
@@ -177,7 +178,7 @@
             WORD_RDATA_LO: hrdata = rdata_low;
             WORD_RDATA_HI: hrdata = rdata_high;
             WORD_POWER: hrdata = {24'b0, power_sync};
-            WORD_RDATA_EXT: hrdata = {15'b0, rdata_valid, 4'b0, rdata_owner};
+            WORD_RDATA_EXT: hrdata = {rdata_lost, 7'b0, rdata_valid, 4'b0, rdata_owner};
             default: hrdata = 32'b0;
         endcase
     end
@@ -238,6 +239,7 @@
         rdata_high <= 32'b0;
         rdata_valid <= 1'b0;
         rdata_owner <= 12'b0;
+        rdata_lost <= 8'b0;
     end else begin
         launch <= start;
         if (launch) begin
@@ -249,6 +251,7 @@
             rdata_high <= answer_rdata[63:32];
             rdata_valid <= answer_ext[12];
             rdata_owner <= answer_ext[11:0];
+            rdata_lost <= answer_ext[20:13];
         end
         if (req && ack_sync) begin
             drain <= 3'd4;
@@ -348,11 +351,11 @@
     if (!rst && answer_reset) begin
         answer_result <= RESULT_RESET;
         answer_rdata <= 64'b0;
-        answer_ext <= 13'b0;
+        answer_ext <= 21'b0;
     end else if (!rst && answer_done) begin
         answer_result <= cmd_result;
         answer_rdata <= cmd_rdata;
-        answer_ext <= cmd_rdata_ext[12:0];
+        answer_ext <= cmd_rdata_ext;
     end
 end
 
diff -ruN a/rtl/lpm_power_ctrl.v b/rtl/lpm_power_ctrl.v
--- a/rtl/lpm_power_ctrl.v	2026-12-22 00:14:41.071205945 +0000
+++ b/rtl/lpm_power_ctrl.v	2026-12-22 00:14:46.221426939 +0000
@@ -24,7 +24,8 @@
     output           bank_reset_high,
     input            init_done_high,
     output reg       banks_on,
-    output reg [2:0] state
+    output reg [2:0] state,
+    output           rail_lost              // power good fell without a power-down
 );
 
 // STATES
@@ -156,5 +157,6 @@
 // open onto a collapsing rail. In scan shift the clamps open whenever power good is high.
 assign clamp_open = (clamp_enable | scan_mode) & pg_sync;
 assign bank_reset_high = reset_hold & ~scan_mode;
+assign rail_lost = power_lost;
 
 endmodule
diff -ruN a/rtl/lpm_update.v b/rtl/lpm_update.v
--- a/rtl/lpm_update.v	2026-12-22 00:14:41.071459698 +0000
+++ b/rtl/lpm_update.v	2026-12-22 00:30:10.608625818 +0000
@@ -14,7 +14,7 @@
     output reg        cmd_done,
     output reg  [3:0] cmd_result,
     output reg [63:0] cmd_rdata,
-    output reg [15:0] cmd_rdata_ext,
+    output reg [20:0] cmd_rdata_ext,
 
     // PARTITION REQUESTS
     output reg [15:0] upd_reserve,
@@ -40,6 +40,7 @@
     input             pwr_refused,
     output reg        down_blocked,
     input       [7:0] bank_reset,
+    input             rail_lost,
 
     // ERROR COUNTS
     input       [3:0] ecc_corrected_inc,
@@ -187,6 +188,7 @@
 reg  [15:0] count_uncorrectable;
 reg  [15:0] count_refused;
 reg  [15:0] count_spilled;
+reg   [7:0] count_lost;                 // unrequested losses of the switched rail
 
 wire is_insert = cmd_op == OP_INSERT;
 wire is_delete = cmd_op == OP_DELETE;
@@ -359,7 +361,7 @@
         cmd_done <= 1'b0;
         cmd_result <= RESULT_OK;
         cmd_rdata <= 64'b0;
-        cmd_rdata_ext <= 16'b0;
+        cmd_rdata_ext <= 21'b0;
         upd_reserve <= 16'b0;
         upd_req_valid <= 1'b0;
         upd_req_load <= 1'b0;
@@ -403,7 +405,7 @@
             ST_IDLE: begin
                 if (cmd_valid) begin
                     cmd_rdata <= 64'b0;
-                    cmd_rdata_ext <= 16'b0;
+                    cmd_rdata_ext <= 21'b0;
                     state <= ST_READY;
                 end
             end
@@ -469,7 +471,7 @@
                     end
                     OP_VICTIM_READ: begin
                         cmd_rdata <= {victim_read_next_hop, 10'b0, victim_read_length, victim_read_prefix};
-                        cmd_rdata_ext <= {3'b0, victim_read_valid, victim_read_owner};
+                        cmd_rdata_ext <= {8'b0, victim_read_valid, victim_read_owner};
                         cmd_result <= RESULT_OK;
                         cmd_done <= 1'b1;
                         state <= ST_IDLE;
@@ -492,6 +494,7 @@
                     end
                     OP_COUNTERS: begin
                         cmd_rdata <= {count_refused, count_spilled, count_uncorrectable, count_corrected};
+                        cmd_rdata_ext[20:13] <= count_lost;
                         cmd_result <= RESULT_OK;
                         cmd_done <= 1'b1;
                         state <= ST_IDLE;
@@ -767,6 +770,7 @@
 wire [15:0] raised_spilled = saturated_sum(count_spilled, 4'd1);
 wire [15:0] kept_refused = refused_insert ? raised_refused : count_refused;
 wire [15:0] kept_spilled = spilled_insert ? raised_spilled : count_spilled;
+wire  [7:0] kept_lost = rail_lost & ~&count_lost ? count_lost + 8'd1 : count_lost;
 
 always @(posedge clk) begin
     if (rst) begin
@@ -776,6 +780,7 @@
         count_uncorrectable <= 16'b0;
         count_refused <= 16'b0;
         count_spilled <= 16'b0;
+        count_lost <= 8'b0;
     end else begin
         corrected_inc <= ecc_corrected_inc;
         uncorrectable_inc <= ecc_uncorrectable_inc;
@@ -783,6 +788,7 @@
         count_uncorrectable <= clear_counts ? {12'b0, uncorrectable_inc} : kept_uncorrectable;
         count_refused <= clear_counts ? {15'b0, refused_insert} : kept_refused;
         count_spilled <= clear_counts ? {15'b0, spilled_insert} : kept_spilled;
+        count_lost <= clear_counts ? {7'b0, rail_lost} : kept_lost;
     end
 end
 
diff -ruN a/rtl/palila_lpm.v b/rtl/palila_lpm.v
--- a/rtl/palila_lpm.v	2026-12-22 00:14:41.071540356 +0000
+++ b/rtl/palila_lpm.v	2026-12-22 00:14:49.742497294 +0000
@@ -78,7 +78,7 @@
 wire         cmd_done;
 wire [3:0]   cmd_result;
 wire [63:0]  cmd_rdata;
-wire [15:0]  cmd_rdata_ext;
+wire [20:0]  cmd_rdata_ext;
 
 wire [15:0]  upd_reserve;
 wire         upd_req_valid;
@@ -105,6 +105,7 @@
 wire         bank_reset_high;
 wire         banks_on;
 wire [2:0]   power_state;
+wire         rail_lost;
 wire         inflight_high;
 wire         init_done_high;
 
@@ -695,6 +696,7 @@
     .pwr_refused(pwr_refused),
     .down_blocked(down_blocked),
     .bank_reset(bank_reset_q),
+    .rail_lost(rail_lost),
     .ecc_corrected_inc(ecc_corrected_inc),
     .ecc_uncorrectable_inc(ecc_uncorrectable_inc),
     .lkp_key_valid(lkp_key_valid),
@@ -724,7 +726,8 @@
     .bank_reset_high(bank_reset_high),
     .init_done_high(init_done_high),
     .banks_on(banks_on),
-    .state(power_state)
+    .state(power_state),
+    .rail_lost(rail_lost)
 );
 
 // AHB-LITE SLAVE AND COMMAND CROSSING
