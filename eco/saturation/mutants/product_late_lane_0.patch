diff -ruN a/rtl/hatysa_lane.sv b/rtl/hatysa_lane.sv
--- a/rtl/hatysa_lane.sv
+++ b/rtl/hatysa_lane.sv
@@ -698,18 +698,24 @@
     logic product_kept;
     logic tap_kept;
     logic tap_saturated;
+    logic product_saturated;
+    logic product_saturated_late;
     logic saturated_flag;
 
     assign product_kept = valid[6] & ~masked[6] & ~start_6;
     assign tap_kept = valid[8] & ~masked[8] & update_8 & ~start_8;
 
+    assign product_saturated = product_kept & (product_saturated_i | product_saturated_q);
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             tap_saturated <= 1'b0;
+            product_saturated_late <= 1'b0;
             saturated_flag <= 1'b0;
         end else begin
             tap_saturated <= tap_kept & (tap_saturated_i | tap_saturated_q);
-            saturated_flag <= (product_kept & (product_saturated_i | product_saturated_q)) | tap_saturated;
+            product_saturated_late <= product_saturated;
+            saturated_flag <= (TAP_OUTPUT ? product_saturated_late : product_saturated) | tap_saturated;
         end
     end
 
