diff -ruN a/rtl/hatysa_control.sv b/rtl/hatysa_control.sv
--- a/rtl/hatysa_control.sv
+++ b/rtl/hatysa_control.sv
@@ -15,6 +15,7 @@
     input  logic        snap_first,
     input  logic [31:0] pending_image,
     input  logic        image_copied,
+    input  logic        lane_saturated,
     output logic        take,
     output logic [1:0]  load_element,
     output logic        load_sum,
@@ -65,6 +66,7 @@
     logic [15:0]   updates;
     logic          update_done;
     logic          start_begun;
+    logic          saturated;
 
     logic          first_position;
     logic          last_position;
@@ -294,6 +296,17 @@
         end
     end
 
+    // Saturation, sticky until a start block begins
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            saturated <= 1'b0;
+        end else if (start_begun) begin
+            saturated <= 1'b0;
+        end else if (lane_saturated) begin
+            saturated <= 1'b1;
+        end
+    end
+
     // An image with start 0 forces the next start to be a start block, even
     // when no block arrives between the stop and the start.
     always_ff @(posedge clk or negedge rst_n) begin
@@ -311,7 +324,8 @@
 
     assign status = {
         updates,
-        7'd0,
+        6'd0,
+        saturated,
         block_index,
         framing_error,
         (state == STARTING) | start_due,
diff -ruN a/rtl/hatysa_eq.sv b/rtl/hatysa_eq.sv
--- a/rtl/hatysa_eq.sv
+++ b/rtl/hatysa_eq.sv
@@ -103,6 +103,7 @@
     logic [LANES-1:0][5:0]  lane_tap_bin;
     logic [LANES-1:0][15:0] lane_tap_i;
     logic [LANES-1:0][15:0] lane_tap_q;
+    logic [LANES-1:0]       lane_saturated;
 
     // Bank requests
     logic [3:0]             bank_read_enable;
@@ -170,6 +171,7 @@
         .snap_first   (snap_first),
         .pending_image(pending_image),
         .image_copied (image_copied),
+        .lane_saturated(|lane_saturated),
         .take         (take),
         .load_element (load_element),
         .load_sum     (load_sum),
@@ -281,7 +283,8 @@
         .tap_element  (lane_tap_element[0]),
         .tap_bin      (lane_tap_bin[0]),
         .tap_i        (lane_tap_i[0]),
-        .tap_q        (lane_tap_q[0])
+        .tap_q        (lane_tap_q[0]),
+        .saturated    (lane_saturated[0])
     );
 
     if (LANES == 2) begin : gen_lane_1
@@ -325,7 +328,8 @@
             .tap_element  (lane_tap_element[1]),
             .tap_bin      (lane_tap_bin[1]),
             .tap_i        (lane_tap_i[1]),
-            .tap_q        (lane_tap_q[1])
+            .tap_q        (lane_tap_q[1]),
+            .saturated    (lane_saturated[1])
         );
 
         // Lane l owns banks l and l + 2, so bit 0 of its bank numbers is
diff -ruN a/rtl/hatysa_lane.sv b/rtl/hatysa_lane.sv
--- a/rtl/hatysa_lane.sv
+++ b/rtl/hatysa_lane.sv
@@ -51,7 +51,9 @@
     output logic [3:0]         tap_element,
     output logic [5:0]         tap_bin,
     output logic signed [15:0] tap_i,
-    output logic signed [15:0] tap_q
+    output logic signed [15:0] tap_q,
+
+    output logic               saturated
 );
 
     localparam logic [15:0] UNITY = 16'h4000;
@@ -515,18 +517,23 @@
     logic               round_i;
     logic               round_q;
 
+    logic               product_saturated_i;
+    logic               product_saturated_q;
+
     hatysa_product_scale u_scale_i (
         .product    (product_i_6),
         .shift      (shift_6),
         .scaled     (scaled_i),
-        .round_carry(round_i)
+        .round_carry(round_i),
+        .saturated  (product_saturated_i)
     );
 
     hatysa_product_scale u_scale_q (
         .product    (product_q_6),
         .shift      (shift_6),
         .scaled     (scaled_q),
-        .round_carry(round_q)
+        .round_carry(round_q),
+        .saturated  (product_saturated_q)
     );
 
     logic [3:0]         element_7;
@@ -626,18 +633,23 @@
     logic signed [15:0] updated_i;
     logic signed [15:0] updated_q;
 
+    logic               tap_saturated_i;
+    logic               tap_saturated_q;
+
     hatysa_tap_update u_update_i (
         .tap        (tap_i_8),
         .accumulated(accumulated_i_8),
         .shift      (step_shift_8),
-        .updated    (updated_i)
+        .updated    (updated_i),
+        .saturated  (tap_saturated_i)
     );
 
     hatysa_tap_update u_update_q (
         .tap        (tap_q_8),
         .accumulated(accumulated_q_8),
         .shift      (step_shift_8),
-        .updated    (updated_q)
+        .updated    (updated_q),
+        .saturated  (tap_saturated_q)
     );
 
     logic        write_enable_9;
@@ -676,6 +688,33 @@
     assign write_address = {element_9[3:2], bin_9};
     assign write_data = write_data_9;
 
+    // Saturation flag
+    // The data stages hold their operands between beats, so each stage's
+    // test counts only on the edge that takes a kept beat from it. Products
+    // of a start block and taps of any block but an update are not kept.
+    // The tap test is registered on its own edge and reaches the flag one
+    // edge later. Both registers run on the free clock, because one on a
+    // gated clock would hold a 1 across an input gap.
+    logic product_kept;
+    logic tap_kept;
+    logic tap_saturated;
+    logic saturated_flag;
+
+    assign product_kept = valid[6] & ~masked[6] & ~start_6;
+    assign tap_kept = valid[8] & ~masked[8] & update_8 & ~start_8;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            tap_saturated <= 1'b0;
+            saturated_flag <= 1'b0;
+        end else begin
+            tap_saturated <= tap_kept & (tap_saturated_i | tap_saturated_q);
+            saturated_flag <= (product_kept & (product_saturated_i | product_saturated_q)) | tap_saturated;
+        end
+    end
+
+    assign saturated = saturated_flag;
+
     // A masked element's data stages hold, so its tap is zeroed here
     assign tap_valid = tap_valid_9;
     assign tap_element = element_9;
diff -ruN a/rtl/hatysa_product_scale.sv b/rtl/hatysa_product_scale.sv
--- a/rtl/hatysa_product_scale.sv
+++ b/rtl/hatysa_product_scale.sv
@@ -8,7 +8,8 @@
     input  logic signed [30:0] product,
     input  logic [4:0]         shift,
     output logic signed [15:0] scaled,
-    output logic               round_carry
+    output logic               round_carry,
+    output logic               saturated
 );
 
     logic signed [31:0] doubled;
@@ -19,6 +20,7 @@
     logic               at_maximum;
     logic               positive_clamp;
     logic               negative_clamp;
+    logic               exact_maximum;
 
     // One extra fraction bit is shifted along as the rounding bit
     assign doubled = {product, 1'b0};
@@ -35,4 +37,10 @@
     assign scaled = positive_clamp ? 16'sh7fff : (negative_clamp ? 16'sh8000 : truncated[15:0]);
     assign round_carry = shifted[0] & ~positive_clamp & ~negative_clamp;
 
+    // An exact 32767 is clamped to itself and does not saturate. The
+    // negative side counts every clamp, -32768.5 included, which the
+    // specification accepts to keep the test to the clamp select.
+    assign exact_maximum = at_maximum & ~shifted[0];
+    assign saturated = (positive_clamp & ~exact_maximum) | negative_clamp;
+
 endmodule
diff -ruN a/rtl/hatysa_tap_update.sv b/rtl/hatysa_tap_update.sv
--- a/rtl/hatysa_tap_update.sv
+++ b/rtl/hatysa_tap_update.sv
@@ -5,7 +5,8 @@
     input  logic signed [15:0] tap,
     input  logic signed [15:0] accumulated,
     input  logic [4:0]         shift,
-    output logic signed [15:0] updated
+    output logic signed [15:0] updated,
+    output logic               saturated
 );
 
     logic signed [16:0] doubled;
@@ -21,6 +22,7 @@
     assign wide = tap + truncated + round_up;
 
     // Saturate
-    assign updated = (wide[16] != wide[15]) ? {wide[16], {15{~wide[16]}}} : wide[15:0];
+    assign saturated = wide[16] != wide[15];
+    assign updated = saturated ? {wide[16], {15{~wide[16]}}} : wide[15:0];
 
 endmodule
