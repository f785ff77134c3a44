diff -ruN a/rtl/hatysa_lane.sv b/rtl/hatysa_lane.sv
--- a/rtl/hatysa_lane.sv
+++ b/rtl/hatysa_lane.sv
@@ -698,6 +698,7 @@
     logic product_kept;
     logic tap_kept;
     logic tap_saturated;
+    logic tap_saturated_late;
     logic saturated_flag;
 
     assign product_kept = valid[6] & ~masked[6] & ~start_6;
@@ -706,10 +707,12 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             tap_saturated <= 1'b0;
+            tap_saturated_late <= 1'b0;
             saturated_flag <= 1'b0;
         end else begin
             tap_saturated <= tap_kept & (tap_saturated_i | tap_saturated_q);
-            saturated_flag <= (product_kept & (product_saturated_i | product_saturated_q)) | tap_saturated;
+            tap_saturated_late <= tap_saturated;
+            saturated_flag <= (product_kept & (product_saturated_i | product_saturated_q)) | tap_saturated_late;
         end
     end
 
