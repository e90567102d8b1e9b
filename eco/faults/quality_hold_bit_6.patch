deliberate test bug: the quality held at 7 only when count bit 6 is set, so that counts of 32 to 63 give count[4:2]
written by eco/generate.sh from the release-1.3 trk_fit.sv, for the sources in build/r1.3/src

--- a/build/r1.3/src/rtl/trk_fit.sv
+++ b/build/r1.3/src/rtl/trk_fit.sv
@@ -366,7 +366,7 @@
     fitted_tag <= divide_tag[STEPS];
     fitted_base <= divide_base[STEPS];
     fitted_curvature <= divide_curvature[STEPS];
-    fitted_quality <= (|divide_count[STEPS][6:5]) ? 3'd7 : divide_count[STEPS][4:2];
+    fitted_quality <= divide_count[STEPS][6] ? 3'd7 : divide_count[STEPS][4:2];
     if (!divide_negative[STEPS]) begin
       fitted_offset <= limit ? 5'b01111 : quotient[9:5];
     end else if (limit) begin
