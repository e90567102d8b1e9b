deliberate test bug: the phase counter back on the asynchronous core reset, so that a reset
changes the table read address between clock edges
written by eco/generate.sh from tests/faults/table_phase_async_reset.patch, for the sources in build/r1.3/src

diff --git a/build/r1.3/src/rtl/trk_event_ctrl.sv b/build/r1.3/src/rtl/trk_event_ctrl.sv
index 2a834ee..3d0b965 100644
--- a/build/r1.3/src/rtl/trk_event_ctrl.sv
+++ b/build/r1.3/src/rtl/trk_event_ctrl.sv
@@ -37,8 +37,8 @@ module trk_event_ctrl #(
 
   // phase
   // The phase selects the table read side, so it is reset at a clock edge only.
-  always_ff @(posedge clk) begin
-    if (!timed_rst_n) begin
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       phase <= 2'd0;
     end else begin
       phase <= phase + 2'd1;
