diff -ruN a/rtl/hatysa_lane.sv b/rtl/hatysa_lane.sv
--- a/rtl/hatysa_lane.sv
+++ b/rtl/hatysa_lane.sv
@@ -713,7 +713,8 @@
         end
     end
 
-    assign saturated = saturated_flag;
+    assign saturated = (product_kept & (product_saturated_i | product_saturated_q))
+                     | (tap_kept & (tap_saturated_i | tap_saturated_q));
 
     // A masked element's data stages hold, so its tap is zeroed here
     assign tap_valid = tap_valid_9;
