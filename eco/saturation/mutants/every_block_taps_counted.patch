diff -ruN a/rtl/hatysa_lane.sv b/rtl/hatysa_lane.sv
--- a/rtl/hatysa_lane.sv
+++ b/rtl/hatysa_lane.sv
@@ -701,7 +701,7 @@
     logic saturated_flag;
 
     assign product_kept = valid[6] & ~masked[6] & ~start_6;
-    assign tap_kept = valid[8] & ~masked[8] & update_8 & ~start_8;
+    assign tap_kept = valid[8] & ~masked[8];
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
