diff -ruN a/rtl/hatysa_eq.sv b/rtl/hatysa_eq.sv
--- a/rtl/hatysa_eq.sv
+++ b/rtl/hatysa_eq.sv
@@ -171,7 +171,7 @@
         .snap_first   (snap_first),
         .pending_image(pending_image),
         .image_copied (image_copied),
-        .lane_saturated(|lane_saturated),
+        .lane_saturated(lane_saturated[0]),
         .take         (take),
         .load_element (load_element),
         .load_sum     (load_sum),
