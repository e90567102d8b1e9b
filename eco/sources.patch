the release-1.3 change of the candidate quality (the peak count divided by 4 and held at 7) in the fit stage, the model and the tests

diff -ruN a/model/trk_model_pkg.sv b/model/trk_model_pkg.sv
--- a/model/trk_model_pkg.sv
+++ b/model/trk_model_pkg.sv
@@ -270,7 +270,8 @@
       phi_ref = (a >>> 5) & 1023;
       phi_tc = (phi_ref + ((projection_slope * (curvature - 32)) >>> 3)) & 1023;
       azimuth = (phi_tc + 512) & 1023;
-      quality = n0 >> 4;
+      quality = n0 >> 2;
+      if (quality > 7) quality = 7;
       return {10'(azimuth), 6'(curvature), 3'(quality)};
     endfunction
 
diff -ruN a/rtl/trk_fit.sv b/rtl/trk_fit.sv
--- a/rtl/trk_fit.sv
+++ b/rtl/trk_fit.sv
@@ -366,7 +366,7 @@
     fitted_tag <= divide_tag[STEPS];
     fitted_base <= divide_base[STEPS];
     fitted_curvature <= divide_curvature[STEPS];
-    fitted_quality <= divide_count[STEPS][6:4];
+    fitted_quality <= (|divide_count[STEPS][6:5]) ? 3'd7 : divide_count[STEPS][4:2];
     if (!divide_negative[STEPS]) begin
       fitted_offset <= limit ? 5'b01111 : quotient[9:5];
     end else if (limit) begin
diff -ruN a/tb/trk_model_test.sv b/tb/trk_model_test.sv
--- a/tb/trk_model_test.sv
+++ b/tb/trk_model_test.sv
@@ -49,7 +49,7 @@
     model.set_threshold(3);
     repeat_hit(hits, 5, 0, 10, 0, 11'd17);
     model.run_event(hits, words);
-    expected = '{make_candidate(11'd17, 1, 1, 547, 4, 0)};
+    expected = '{make_candidate(11'd17, 1, 1, 547, 4, 1)};
     expect_words("single cell_index", words, expected);
 
     // curvature correction from the right column, with both slopes
@@ -62,7 +62,7 @@
     model.set_projection_slope(7);
     repeat_hit(hits, 6, 2, 3, 1, 11'd2047);
     model.run_event(hits, words);
-    expected = '{make_candidate(11'd2047, 1, 1, 668, 30, 0)};
+    expected = '{make_candidate(11'd2047, 1, 1, 668, 30, 1)};
     expect_words("right column", words, expected);
     if (model.is_peak(41, 4)) begin
       $display("BENCH FAIL equal preceding neighbour in the row before must suppress the peak");
@@ -77,7 +77,7 @@
     model.set_threshold(4);
     repeat_hit(hits, 4, 15, 8, 2, 11'd5);
     model.run_event(hits, words);
-    expected = '{make_candidate(11'd5, 1, 1, 509, 4, 0)};
+    expected = '{make_candidate(11'd5, 1, 1, 509, 4, 1)};
     expect_words("wrap", words, expected);
 
     // saturation: the 64th hit fills the cell_index from the left, its right update is dropped
@@ -99,6 +99,22 @@
     expected = '{make_candidate(11'd300, 1, 1, 593, 44, 7)};
     expect_words("saturation", words, expected);
 
+    // quality by the peak's count: count >> 2, held at 7 from 28
+    begin
+      int counts[7] = '{3, 4, 27, 28, 32, 40, 64};
+      int qualities[7] = '{0, 1, 6, 7, 7, 7, 7};
+      foreach (counts[i]) begin
+        model = new();
+        hits.delete();
+        set_byte(model, 0, 10, 0, 0, make_entry(0, 3));
+        model.set_threshold(3);
+        repeat_hit(hits, counts[i], 0, 10, 0, 11'd17);
+        model.run_event(hits, words);
+        expected = '{make_candidate(11'd17, 1, 1, 547, 4, qualities[i])};
+        expect_words($sformatf("quality at count %0d", counts[i]), words, expected);
+      end
+    end
+
     // ten isolated peaks, eight kept in scan order
     model = new();
     hits.delete();
@@ -171,7 +187,7 @@
     hits[3][0] = 1'b0;
     repeat_hit(hits, 4, 5, 13, 0, 11'd77);
     model.run_event(hits, words);
-    expected = '{make_candidate(11'd77, 1, 1, 868, 19, 0)};
+    expected = '{make_candidate(11'd77, 1, 1, 868, 19, 2)};
     expect_words("split track", words, expected);
 
     // negative azimuth sum at cell 0 rounds down, and the clamp at both ends
@@ -184,7 +200,7 @@
       model.set_curvature_slope(slope);
       repeat_hit(hits, 4, 0, 15, 3, 11'd8);
       model.run_event(hits, words);
-      expected = '{make_candidate(11'd8, 1, 1, slope > 0 ? 508 : 529, 30, 0)};
+      expected = '{make_candidate(11'd8, 1, 1, slope > 0 ? 508 : 529, 30, 1)};
       expect_words($sformatf("cell 0 slope %0d", slope), words, expected);
     end
     model = new();
@@ -195,7 +211,7 @@
     model.set_curvature_slope(100);
     repeat_hit(hits, 4, 0, 15, 3, 11'd8);
     model.run_event(hits, words);
-    expected = '{make_candidate(11'd8, 1, 1, 498, 30, 0)};
+    expected = '{make_candidate(11'd8, 1, 1, 498, 30, 1)};
     expect_words("negative clamp", words, expected);
 
     // equal counts of 9 in cells 40 and 41 of column 3, lower counts of 4 beside them: only cell 40
@@ -212,7 +228,7 @@
     repeat (4) hits.push_back(make_hit(2, 5, 1, 11'd400, 1'b0));
     repeat_hit(hits, 9, 2, 8, 0, 11'd401);
     model.run_event(hits, words);
-    expected = '{make_candidate(11'd401, 1, 1, 671, 28, 0)};
+    expected = '{make_candidate(11'd401, 1, 1, 671, 28, 2)};
     expect_words("vertical tie", words, expected);
 
     // diagonal pair of 7 at (88, 1) and (89, 2): the first one only
@@ -227,7 +243,7 @@
     model.set_projection_slope(-6);
     repeat_hit(hits, 7, 5, 12, 2, 11'd402);
     model.run_event(hits, words);
-    expected = '{make_candidate(11'd402, 1, 1, 879, 14, 0)};
+    expected = '{make_candidate(11'd402, 1, 1, 879, 14, 1)};
     expect_words("diagonal tie", words, expected);
 
     // anti-diagonal pair of 8 at (152, 5) and (153, 4): the one in the lower cell
@@ -242,7 +258,7 @@
     model.set_projection_slope(4);
     repeat_hit(hits, 8, 9, 3, 7, 11'd403);
     model.run_event(hits, words);
-    expected = '{make_candidate(11'd403, 1, 1, 103, 42, 0)};
+    expected = '{make_candidate(11'd403, 1, 1, 103, 42, 2)};
     expect_words("anti-diagonal tie", words, expected);
 
     // 2x2 plateau of 6 in cells 200 and 201 of columns 6 and 7: one peak at (200, 6)
@@ -259,7 +275,7 @@
     model.set_projection_slope(-3);
     repeat_hit(hits, 6, 12, 10, 5, 11'd404);
     model.run_event(hits, words);
-    expected = '{make_candidate(11'd404, 1, 1, 278, 54, 0)};
+    expected = '{make_candidate(11'd404, 1, 1, 278, 54, 1)};
     expect_words("plateau", words, expected);
 
     // V of three 5s, (232, 1) and (232, 3) over (233, 2): both upper cells are peaks
@@ -275,7 +291,7 @@
     model.set_projection_slope(2);
     repeat_hit(hits, 5, 14, 6, 9, 11'd405);
     model.run_event(hits, words);
-    expected = '{make_candidate(11'd405, 0, 1, 413, 14, 0), make_candidate(11'd405, 1, 1, 415, 26, 0)};
+    expected = '{make_candidate(11'd405, 0, 1, 413, 14, 1), make_candidate(11'd405, 1, 1, 415, 26, 1)};
     expect_words("V", words, expected);
 
     // sector mask: the single cell_index event again, its sector masked
@@ -286,7 +302,7 @@
     model.set_sector_mask(32'h0000_0002);
     repeat_hit(hits, 5, 0, 10, 0, 11'd17);
     model.run_masked_event(hits, words);
-    expected = '{make_candidate(11'd17, 1, 1, 547, 4, 0)};
+    expected = '{make_candidate(11'd17, 1, 1, 547, 4, 1)};
     expect_words("other sector masked", words, expected);
     model.set_sector_mask(32'hffff_0001);
     model.run_masked_event(hits, words);
@@ -300,7 +316,7 @@
     hits.push_back(make_hit(2, 10, 0, 11'd18, 1'b1));
     model.set_sector_mask(32'h0000_0004);
     model.run_masked_event(hits, words);
-    expected = '{make_candidate(11'd18, 1, 1, 547, 4, 0)};
+    expected = '{make_candidate(11'd18, 1, 1, 547, 4, 1)};
     expect_words("last hit masked", words, expected);
     expect_count("last hit masked", model, 6);
 
@@ -317,7 +333,7 @@
         else kept.push_back(hits[j]);
       end
       model.run_kept(kept, 11'd19, words);
-      expected = '{make_candidate(11'd19, 1, 1 - i, i == 0 ? 547 : 0, i == 0 ? 4 : 0, 0)};
+      expected = '{make_candidate(11'd19, 1, 1 - i, i == 0 ? 547 : 0, i == 0 ? 4 : 0, i == 0 ? 1 : 0)};
       expect_words(i == 0 ? "mask set in an event" : "mask cleared in an event", words, expected);
     end
     expect_count("mask written in an event", model, 11);
diff -ruN a/tb/trk_tb.sv b/tb/trk_tb.sv
--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -2662,6 +2662,14 @@
     repeat (6) hits.push_back(planner.hit(14, pair));
     close_tie(hits, 2, "V", 1'b1);
 
+    // one cell of exactly 40 in column 2, where the quality holds at 7 and count[4:2] alone gives 2
+    pair = planner.free_pair();
+    planner.set_entry(pair, 1'b0, 2, 3, 1);
+    repeat (40) hits.push_back(planner.hit(6, pair));
+    close_tie(hits, 1, "count of 40", 1'b0);
+    if (geometry_model.count[2][16 * 6 + 8 + 3] != 40)
+      fail($sformatf("bench error: the cell meant for 40 holds %0d", geometry_model.count[2][16 * 6 + 8 + 3]));
+
     // across the wrap: cells 255 and 0 of column 4, then diagonal, anti-diagonal and 2x2 across it
     pair = planner.free_pair();
     planner.set_entry(pair, 1'b0, 4, 7, 2);
