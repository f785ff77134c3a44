diff -ruN a/rtl/hatysa_lane.sv b/rtl/hatysa_lane.sv
--- a/rtl/hatysa_lane.sv
+++ b/rtl/hatysa_lane.sv
@@ -709,7 +709,7 @@
             saturated_flag <= 1'b0;
         end else begin
             tap_saturated <= tap_kept & (tap_saturated_i | tap_saturated_q);
-            saturated_flag <= (product_kept & (product_saturated_i | product_saturated_q)) | tap_saturated;
+            saturated_flag <= tap_saturated;
         end
     end
 
