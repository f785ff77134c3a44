diff -ruN a/rtl/hatysa_control.sv b/rtl/hatysa_control.sv
--- a/rtl/hatysa_control.sv
+++ b/rtl/hatysa_control.sv
@@ -300,8 +300,6 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             saturated <= 1'b0;
-        end else if (start_begun) begin
-            saturated <= 1'b0;
         end else if (lane_saturated) begin
             saturated <= 1'b1;
         end
