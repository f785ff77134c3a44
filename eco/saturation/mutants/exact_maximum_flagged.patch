diff -ruN a/rtl/hatysa_product_scale.sv b/rtl/hatysa_product_scale.sv
--- a/rtl/hatysa_product_scale.sv
+++ b/rtl/hatysa_product_scale.sv
@@ -41,6 +41,6 @@
     // negative side counts every clamp, -32768.5 included, which the
     // specification accepts to keep the test to the clamp select.
     assign exact_maximum = at_maximum & ~shifted[0];
-    assign saturated = (positive_clamp & ~exact_maximum) | negative_clamp;
+    assign saturated = positive_clamp | negative_clamp;
 
 endmodule
