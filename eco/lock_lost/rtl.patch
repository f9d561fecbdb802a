diff --git a/rtl/npdfe_ahb.sv b/rtl/npdfe_ahb.sv
index 3e53029..a0fc8bd 100644
--- a/rtl/npdfe_ahb.sv
+++ b/rtl/npdfe_ahb.sv
@@ -70,6 +70,8 @@ module npdfe_ahb
   localparam logic [3:0]  RESET_LOCK_COUNT = 4'd2;
   localparam logic [15:0] RESET_WDOG       = 16'h0640;
 
+  localparam int unsigned LOCK_LOST_BIT   = 4;
+
   localparam logic [7:0]  TAP_WORDS       = 8'(BANK_TAPS);
   localparam logic [7:0]  PREDICTOR_WORDS  = 8'd16;
 
@@ -102,6 +104,13 @@ module npdfe_ahb
   logic [31:0] read_value;
   logic [31:0] tap_value;
 
+  logic        lock_seen;
+  logic        lock_before;
+  logic        lock_fell;
+  logic        lock_lost;
+  logic        lock_lost_clear;
+  logic        lock_lost_next;
+
   // -------------------------------------------------------------------------
   // Address phase decode
   // -------------------------------------------------------------------------
@@ -163,6 +172,28 @@ module npdfe_ahb
     end
   end
 
+  // -------------------------------------------------------------------------
+  // Loss of lock
+  // -------------------------------------------------------------------------
+
+  // h_st_lock falls asynchronously when rst_n resets the crossing, so only
+  // lock_seen samples it and the fall is taken from the two later stages.
+  assign lock_fell = lock_before && !lock_seen;
+  assign lock_lost_clear = write_pending && (write_index == INDEX_STATUS) && hwdata[LOCK_LOST_BIT];
+  assign lock_lost_next = lock_fell || (lock_lost && !lock_lost_clear);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_seen <= 1'b0;
+      lock_before <= 1'b0;
+      lock_lost <= 1'b0;
+    end else begin
+      lock_seen <= h_st_lock;
+      lock_before <= lock_seen;
+      lock_lost <= lock_lost_next;
+    end
+  end
+
   // -------------------------------------------------------------------------
   // Register reads
   // -------------------------------------------------------------------------
@@ -186,6 +217,7 @@ module npdfe_ahb
         read_value[1] = h_st_dd_active;
         read_value[2] = h_st_halted;
         read_value[3] = h_clk_ready;
+        read_value[LOCK_LOST_BIT] = lock_lost_next;
         read_value[11:8] = h_st_pass_count;
       end
       INDEX_MSE:     read_value[19:0] = h_st_mse;
