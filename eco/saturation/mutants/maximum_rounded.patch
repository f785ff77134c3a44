diff -ruN a/rtl/hatysa_product_scale.sv b/rtl/hatysa_product_scale.sv
--- a/rtl/hatysa_product_scale.sv
+++ b/rtl/hatysa_product_scale.sv
@@ -40,7 +40,7 @@
     // An exact 32767 is clamped to itself and does not saturate. The
     // negative side counts every clamp, -32768.5 included, which the
     // specification accepts to keep the test to the clamp select.
-    assign exact_maximum = at_maximum & ~shifted[0];
+    assign exact_maximum = at_maximum;
     assign saturated = (positive_clamp & ~exact_maximum) | negative_clamp;
 
 endmodule
