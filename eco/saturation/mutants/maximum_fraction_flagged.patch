diff -ruN a/rtl/hatysa_product_scale.sv b/rtl/hatysa_product_scale.sv
--- a/rtl/hatysa_product_scale.sv
+++ b/rtl/hatysa_product_scale.sv
@@ -21,6 +21,7 @@
     logic               positive_clamp;
     logic               negative_clamp;
     logic               exact_maximum;
+    logic               sticky;
 
     // One extra fraction bit is shifted along as the rounding bit
     assign doubled = {product, 1'b0};
@@ -40,7 +41,8 @@
     // An exact 32767 is clamped to itself and does not saturate. The
     // negative side counts every clamp, -32768.5 included, which the
     // specification accepts to keep the test to the clamp select.
-    assign exact_maximum = at_maximum & ~shifted[0];
+    assign sticky = |(doubled & ~({32{1'b1}} << shift));
+    assign exact_maximum = at_maximum & ~shifted[0] & ~sticky;
     assign saturated = (positive_clamp & ~exact_maximum) | negative_clamp;
 
 endmodule
