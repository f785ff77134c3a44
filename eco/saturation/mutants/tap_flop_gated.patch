diff -ruN a/rtl/hatysa_lane.sv b/rtl/hatysa_lane.sv
--- a/rtl/hatysa_lane.sv
+++ b/rtl/hatysa_lane.sv
@@ -703,12 +703,14 @@
     assign product_kept = valid[6] & ~masked[6] & ~start_6;
     assign tap_kept = valid[8] & ~masked[8] & update_8 & ~start_8;
 
+    always_ff @(posedge data_clk[9]) begin
+        tap_saturated <= tap_kept & (tap_saturated_i | tap_saturated_q);
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            tap_saturated <= 1'b0;
             saturated_flag <= 1'b0;
         end else begin
-            tap_saturated <= tap_kept & (tap_saturated_i | tap_saturated_q);
             saturated_flag <= (product_kept & (product_saturated_i | product_saturated_q)) | tap_saturated;
         end
     end
