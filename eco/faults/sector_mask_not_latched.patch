deliberate test bug: every hit judged against sector_mask as it stands, not against the mask
latched at the event's first hit, so that a write during an event masks part of it
written by eco/generate.sh from tests/faults/sector_mask_not_latched.patch, for the sources in build/r1.3/src

--- a/build/r1.3/src/rtl/trk_input.sv
+++ b/build/r1.3/src/rtl/trk_input.sv
@@ -46,7 +46,7 @@
   // sector_mask, the later hits against the mask latched at that first hit, so that a
   // write during an event applies from the next one. A dropped hit is taken like any
   // other and ends its event with last, but it loads no lookup.
-  assign drop = event_open ? event_mask[hit_data[23:20]] : sector_mask[hit_data[23:20]];
+  assign drop = sector_mask[hit_data[23:20]];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
