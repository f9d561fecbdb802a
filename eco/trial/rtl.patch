--- a/rtl/npdfe_writer.sv
+++ b/rtl/npdfe_writer.sv
@@ -43,6 +43,7 @@
   logic [SLOT_W-1:0]         slot;
   logic [WAITING_W-1:0]      waiting;
   logic                      accept_q;
+  logic                      field_last;
   logic [SAMPLE_W-1:0]       sample_q;
   logic [LANE_INDEX_W-1:0]   position;
   logic [SAMPLE_W-1:0]       even_sample;
@@ -94,13 +95,19 @@
     end
   end
 
+  // Only the first of consecutive flagged samples is a field sync, so that
+  // a source that holds the flag over several samples marks one symbol.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       accept_q <= 1'b0;
       smp_field <= 1'b0;
+      field_last <= 1'b0;
     end else begin
       accept_q <= in_valid && in_ready;
-      smp_field <= in_valid && in_ready && in_data[11];
+      smp_field <= in_valid && in_ready && in_data[11] && !field_last;
+      if (in_valid && in_ready) begin
+        field_last <= in_data[11];
+      end
     end
   end
 
