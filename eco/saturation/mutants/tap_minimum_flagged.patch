diff -ruN a/rtl/hatysa_tap_update.sv b/rtl/hatysa_tap_update.sv
--- a/rtl/hatysa_tap_update.sv
+++ b/rtl/hatysa_tap_update.sv
@@ -22,7 +22,7 @@
     assign wide = tap + truncated + round_up;
 
     // Saturate
-    assign saturated = wide[16] != wide[15];
+    assign saturated = (wide[16] != wide[15]) | (wide == -17'sd32768);
     assign updated = saturated ? {wide[16], {15{~wide[16]}}} : wide[15:0];
 
 endmodule
