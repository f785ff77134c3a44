diff -ruN a/rtl/hatysa_control.sv b/rtl/hatysa_control.sv
--- a/rtl/hatysa_control.sv
+++ b/rtl/hatysa_control.sv
@@ -302,8 +302,8 @@
             saturated <= 1'b0;
         end else if (start_begun) begin
             saturated <= 1'b0;
-        end else if (lane_saturated) begin
-            saturated <= 1'b1;
+        end else begin
+            saturated <= lane_saturated;
         end
     end
 
