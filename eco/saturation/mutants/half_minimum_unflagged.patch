diff -ruN a/rtl/hatysa_product_scale.sv b/rtl/hatysa_product_scale.sv
--- a/rtl/hatysa_product_scale.sv
+++ b/rtl/hatysa_product_scale.sv
@@ -21,6 +21,7 @@
     logic               positive_clamp;
     logic               negative_clamp;
     logic               exact_maximum;
+    logic               half_minimum;
 
     // One extra fraction bit is shifted along as the rounding bit
     assign doubled = {product, 1'b0};
@@ -41,6 +42,7 @@
     // negative side counts every clamp, -32768.5 included, which the
     // specification accepts to keep the test to the clamp select.
     assign exact_maximum = at_maximum & ~shifted[0];
-    assign saturated = (positive_clamp & ~exact_maximum) | negative_clamp;
+    assign half_minimum = (truncated == -31'sd32769) & shifted[0];
+    assign saturated = (positive_clamp & ~exact_maximum) | (negative_clamp & ~half_minimum);
 
 endmodule
