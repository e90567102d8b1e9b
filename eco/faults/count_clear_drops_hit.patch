deliberate test bug: a write to masked_hits clears it to 0 and loses a hit counted at the
same edge
written by eco/generate.sh from tests/faults/count_clear_drops_hit.patch, for the sources in build/r1.3/src

--- a/build/r1.3/src/rtl/trk_config.sv
+++ b/build/r1.3/src/rtl/trk_config.sv
@@ -221,7 +221,7 @@
     if (!rst_n) begin
       masked_hits <= 32'd0;
     end else if (count_clear) begin
-      masked_hits <= {31'd0, dropped};
+      masked_hits <= 32'd0;
     end else if (dropped & ~&masked_hits) begin
       masked_hits <= masked_hits_next;
     end
