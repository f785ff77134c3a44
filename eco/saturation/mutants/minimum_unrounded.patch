diff -ruN a/rtl/hatysa_product_scale.sv b/rtl/hatysa_product_scale.sv
--- a/rtl/hatysa_product_scale.sv
+++ b/rtl/hatysa_product_scale.sv
@@ -41,7 +41,7 @@
     // A clamp that leaves the rounded value as it is does not saturate: an
     // exact 32767, and -32768.5, which rounds half up to -32768.
     assign exact_maximum = at_maximum & ~shifted[0];
-    assign half_minimum = (truncated == -31'sd32769) & shifted[0];
+    assign half_minimum = truncated == -31'sd32769;
     assign saturated = (positive_clamp & ~exact_maximum) | (negative_clamp & ~half_minimum);
 
 endmodule
