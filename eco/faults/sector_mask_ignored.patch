deliberate test bug: the sector mask ignored, so that masked hits still load the lookup
written by eco/generate.sh from tests/faults/sector_mask_ignored.patch, for the sources in build/r1.3/src

--- a/build/r1.3/src/rtl/trk_input.sv
+++ b/build/r1.3/src/rtl/trk_input.sv
@@ -70,7 +70,7 @@
     if (!timed_rst_n) begin
       hit_loaded <= 1'b0;
     end else if (phase == 2'd3) begin
-      hit_loaded <= transfer & ~drop;
+      hit_loaded <= transfer;
     end
   end
 
