module trk_model_test;
  import trk_model_pkg::*;

  int errors = 0;

  function automatic void set_byte(trk_model model, bit side, int wire_index, int bin, int column, bit [7:0] value);
    bit [8:0] address;
    address = {side, 4'(wire_index), 4'(bin)};
    if (column < 4) model.table_low[address][8*(column%4)+:8] = value;
    else model.table_high[address][8*(column%4)+:8] = value;
  endfunction

  function automatic void expect_words(string name, bit [31:0] seen[$], bit [31:0] expected[$]);
    if (seen.size() != expected.size()) begin
      $display("BENCH FAIL %s: %0d words, expected %0d", name, seen.size(), expected.size());
      errors++;
      return;
    end
    foreach (expected[i]) begin
      if (seen[i] !== expected[i]) begin
        $display("BENCH FAIL %s word %0d: %s, expected %s", name, i, candidate_text(seen[i]),
                 candidate_text(expected[i]));
        errors++;
      end
    end
  endfunction

  function automatic void expect_count(string name, trk_model model, bit [31:0] expected);
    if (model.masked_hits !== expected) begin
      $display("BENCH FAIL %s: masked_hits %0d, expected %0d", name, model.masked_hits, expected);
      errors++;
    end
  endfunction

  function automatic void repeat_hit(ref bit [23:0] hits[$], input int times, int sector, int wire_index, int bin,
                                     bit [10:0] tag);
    for (int i = 0; i < times; i++) hits.push_back(make_hit(sector, wire_index, bin, tag, i == times - 1));
  endfunction

  initial begin
    trk_model model;
    bit [23:0] hits[$];
    bit [31:0] words[$];
    bit [31:0] expected[$];

    // one cell_index, no neighbours
    model = new();
    set_byte(model, 0, 10, 0, 0, make_entry(0, 3));
    model.set_threshold(3);
    repeat_hit(hits, 5, 0, 10, 0, 11'd17);
    model.run_event(hits, words);
    expected = '{make_candidate(11'd17, 1, 1, 547, 4, 1)};
    expect_words("single cell_index", words, expected);

    // curvature correction from the right column, with both slopes
    model = new();
    hits.delete();
    set_byte(model, 0, 3, 1, 3, make_entry(0, 0));
    set_byte(model, 1, 3, 1, 4, make_entry(1, 2));
    model.set_threshold(2);
    model.set_curvature_slope(-5);
    model.set_projection_slope(7);
    repeat_hit(hits, 6, 2, 3, 1, 11'd2047);
    model.run_event(hits, words);
    expected = '{make_candidate(11'd2047, 1, 1, 668, 30, 1)};
    expect_words("right column", words, expected);
    if (model.is_peak(41, 4)) begin
      $display("BENCH FAIL equal preceding neighbour in the row before must suppress the peak");
      errors++;
    end

    // wrap-around: equal counts in cells 255 and 0, only 255 is a peak
    model = new();
    hits.delete();
    set_byte(model, 0, 8, 2, 0, make_entry(7, 1));
    set_byte(model, 1, 8, 2, 0, make_entry(8, 2));
    model.set_threshold(4);
    repeat_hit(hits, 4, 15, 8, 2, 11'd5);
    model.run_event(hits, words);
    expected = '{make_candidate(11'd5, 1, 1, 509, 4, 1)};
    expect_words("wrap", words, expected);

    // saturation: the 64th hit fills the cell_index from the left, its right update is dropped
    model = new();
    hits.delete();
    set_byte(model, 0, 15, 4, 5, make_entry(-3, 3));
    set_byte(model, 1, 15, 4, 5, make_entry(-3, 0));
    model.set_threshold(100);
    model.set_projection_slope(-3);
    repeat_hit(hits, 70, 1, 15, 4, 11'd300);
    model.clear();
    foreach (hits[i]) model.add_hit(hits[i]);
    if (model.count[5][21] != 127 || model.sum_x[5][21] != 3 || model.sum_w[5][21] != 889) begin
      $display("BENCH FAIL saturation: count %0d sum_x %0d sum_w %0d, expected 127 3 889", model.count[5][21],
               model.sum_x[5][21], model.sum_w[5][21]);
      errors++;
    end
    model.finish_event(11'd300, words);
    expected = '{make_candidate(11'd300, 1, 1, 593, 44, 7)};
    expect_words("saturation", words, expected);

    // quality by the peak's count: count >> 2, held at 7 from 28
    begin
      int counts[7] = '{3, 4, 27, 28, 32, 40, 64};
      int qualities[7] = '{0, 1, 6, 7, 7, 7, 7};
      foreach (counts[i]) begin
        model = new();
        hits.delete();
        set_byte(model, 0, 10, 0, 0, make_entry(0, 3));
        model.set_threshold(3);
        repeat_hit(hits, counts[i], 0, 10, 0, 11'd17);
        model.run_event(hits, words);
        expected = '{make_candidate(11'd17, 1, 1, 547, 4, qualities[i])};
        expect_words($sformatf("quality at count %0d", counts[i]), words, expected);
      end
    end

    // ten isolated peaks, eight kept in scan order
    model = new();
    hits.delete();
    set_byte(model, 0, 0, 0, 0, make_entry(2, 1));
    model.set_threshold(1);
    for (int sector = 9; sector >= 0; sector--) hits.push_back(make_hit(sector, 0, 0, 11'd9, sector == 0));
    model.run_event(hits, words);
    expected.delete();
    for (int i = 0; i < 8; i++) begin
      int cell_index;
      cell_index = 16 * i + 10;
      expected.push_back(make_candidate(11'd9, i == 7, 1, (4 * cell_index + 1 + 512) % 1024, 4, 0));
    end
    expect_words("eight peaks", words, expected);

    // row 0 comes after row 255
    model = new();
    hits.delete();
    set_byte(model, 0, 1, 1, 2, make_entry(-8, 2));
    set_byte(model, 0, 1, 2, 6, make_entry(-8, 2));
    model.set_threshold(1);
    hits.push_back(make_hit(0, 1, 1, 11'd3, 0));
    hits.push_back(make_hit(15, 1, 1, 11'd3, 0));
    hits.push_back(make_hit(1, 1, 2, 11'd3, 1));
    model.run_event(hits, words);
    expected = '{make_candidate(11'd3, 0, 1, 578, 52, 0), make_candidate(11'd3, 0, 1, 450, 20, 0),
                 make_candidate(11'd3, 1, 1, 514, 20, 0)};
    expect_words("row order", words, expected);

    // empty event: offsets of -32 only
    model = new();
    hits.delete();
    hits.push_back(make_hit(4, 2, 9, 11'd1000, 1));
    model.run_event(hits, words);
    expected = '{make_candidate(11'd1000, 1, 0, 0, 0, 0)};
    expect_words("empty", words, expected);

    // equal neighbours in one row: the left column wins
    model = new();
    hits.delete();
    set_byte(model, 0, 8, 8, 1, make_entry(0, 1));
    set_byte(model, 1, 8, 8, 2, make_entry(0, 2));
    model.set_threshold(1);
    repeat_hit(hits, 3, 3, 8, 8, 11'd44);
    model.run_event(hits, words);
    expected = '{make_candidate(11'd44, 1, 1, 737, 14, 0)};
    expect_words("row tie", words, expected);

    // a peak in the last column of a six-column design ignores column 6
    model = new(6);
    hits.delete();
    set_byte(model, 0, 4, 4, 5, make_entry(3, 0));
    set_byte(model, 0, 4, 4, 6, make_entry(3, 0));
    model.set_threshold(1);
    repeat_hit(hits, 2, 0, 4, 4, 11'd6);
    model.run_event(hits, words);
    expected = '{make_candidate(11'd6, 1, 1, 556, 44, 0)};
    expect_words("six columns", words, expected);

    // a track split over two columns and three cells
    model = new();
    hits.delete();
    set_byte(model, 0, 12, 0, 2, make_entry(0, 3));
    set_byte(model, 1, 12, 0, 2, make_entry(1, 0));
    set_byte(model, 0, 13, 0, 2, make_entry(0, 2));
    set_byte(model, 1, 13, 0, 1, make_entry(-1, 1));
    model.set_threshold(4);
    model.set_curvature_slope(12);
    repeat_hit(hits, 4, 5, 12, 0, 11'd77);
    hits[3][0] = 1'b0;
    repeat_hit(hits, 4, 5, 13, 0, 11'd77);
    model.run_event(hits, words);
    expected = '{make_candidate(11'd77, 1, 1, 868, 19, 2)};
    expect_words("split track", words, expected);

    // negative azimuth sum at cell 0 rounds down, and the clamp at both ends
    for (int slope = 10; slope >= -100; slope -= 110) begin
      model = new();
      hits.delete();
      set_byte(model, 0, 15, 3, 3, make_entry(-8, 0));
      set_byte(model, 1, 15, 3, 4, make_entry(-7, 1));
      model.set_threshold(4);
      model.set_curvature_slope(slope);
      repeat_hit(hits, 4, 0, 15, 3, 11'd8);
      model.run_event(hits, words);
      expected = '{make_candidate(11'd8, 1, 1, slope > 0 ? 508 : 529, 30, 1)};
      expect_words($sformatf("cell 0 slope %0d", slope), words, expected);
    end
    model = new();
    hits.delete();
    set_byte(model, 0, 15, 3, 3, make_entry(-8, 0));
    set_byte(model, 1, 15, 3, 4, make_entry(-7, 1));
    model.set_threshold(4);
    model.set_curvature_slope(100);
    repeat_hit(hits, 4, 0, 15, 3, 11'd8);
    model.run_event(hits, words);
    expected = '{make_candidate(11'd8, 1, 1, 498, 30, 1)};
    expect_words("negative clamp", words, expected);

    // equal counts of 9 in cells 40 and 41 of column 3, lower counts of 4 beside them: only cell 40
    // S3 = 4, 18, 4 gives d = 0, f = 144 / 9 = 16, a = 5200, phi_ref = 162, P term (5 x -4) >>> 3 = -3
    model = new();
    hits.delete();
    set_byte(model, 0, 8, 0, 3, make_entry(0, 2));
    set_byte(model, 1, 8, 0, 3, make_entry(1, 1));
    set_byte(model, 0, 5, 1, 2, make_entry(-1, 0));
    set_byte(model, 1, 5, 1, 4, make_entry(1, 3));
    model.set_threshold(6);
    model.set_curvature_slope(20);
    model.set_projection_slope(5);
    repeat (4) hits.push_back(make_hit(2, 5, 1, 11'd400, 1'b0));
    repeat_hit(hits, 9, 2, 8, 0, 11'd401);
    model.run_event(hits, words);
    expected = '{make_candidate(11'd401, 1, 1, 671, 28, 2)};
    expect_words("vertical tie", words, expected);

    // diagonal pair of 7 at (88, 1) and (89, 2): the first one only
    // S3 = 0, 7, 7 gives d = 2, num = 16 x 21 - 2 x 3 x 28 = 168, f = 24, a = 11352, phi_ref = 354,
    // P term (-6 x -18) >>> 3 = 13
    model = new();
    hits.delete();
    set_byte(model, 0, 12, 2, 1, make_entry(0, 3));
    set_byte(model, 1, 12, 2, 2, make_entry(1, 0));
    model.set_threshold(5);
    model.set_curvature_slope(3);
    model.set_projection_slope(-6);
    repeat_hit(hits, 7, 5, 12, 2, 11'd402);
    model.run_event(hits, words);
    expected = '{make_candidate(11'd402, 1, 1, 879, 14, 1)};
    expect_words("diagonal tie", words, expected);

    // anti-diagonal pair of 8 at (152, 5) and (153, 4): the one in the lower cell
    // S3 = 8, 8, 0 gives d = -2, num = -128 - (-2 x -2 x -40) = 32, f = 4, a = 19524, phi_ref = 610,
    // P term (4 x 10) >>> 3 = 5, azimuth (615 + 512) mod 1024
    model = new();
    hits.delete();
    set_byte(model, 0, 3, 7, 5, make_entry(0, 1));
    set_byte(model, 1, 3, 7, 4, make_entry(1, 2));
    model.set_threshold(8);
    model.set_curvature_slope(-2);
    model.set_projection_slope(4);
    repeat_hit(hits, 8, 9, 3, 7, 11'd403);
    model.run_event(hits, words);
    expected = '{make_candidate(11'd403, 1, 1, 103, 42, 2)};
    expect_words("anti-diagonal tie", words, expected);

    // 2x2 plateau of 6 in cells 200 and 201 of columns 6 and 7: one peak at (200, 6)
    // S3 = 0, 12, 12 gives d = 2, num = -288 - 2 x 5 x 12 = -408, f = -68, a = 25596, phi_ref = 799,
    // P term (-3 x 22) >>> 3 = -9, azimuth (790 + 512) mod 1024
    model = new();
    hits.delete();
    set_byte(model, 0, 10, 5, 6, make_entry(0, 0));
    set_byte(model, 0, 10, 5, 7, make_entry(0, 3));
    set_byte(model, 1, 10, 5, 6, make_entry(1, 2));
    set_byte(model, 1, 10, 5, 7, make_entry(1, 1));
    model.set_threshold(6);
    model.set_curvature_slope(5);
    model.set_projection_slope(-3);
    repeat_hit(hits, 6, 12, 10, 5, 11'd404);
    model.run_event(hits, words);
    expected = '{make_candidate(11'd404, 1, 1, 278, 54, 1)};
    expect_words("plateau", words, expected);

    // V of three 5s, (232, 1) and (232, 3) over (233, 2): both upper cells are peaks
    // (232, 1): S3 = 0, 5, 5, d = 2, num = -80 + 140 = 60, f = 12, a = 29772, phi_ref = 930, P term -36 >>> 3 = -5
    // (232, 3): S3 = 5, 5, 0, d = -2, num = 80 - 140 = -60, f = -12, a = 29748, phi_ref = 929, P term -12 >>> 3 = -2
    model = new();
    hits.delete();
    set_byte(model, 0, 6, 9, 1, make_entry(0, 1));
    set_byte(model, 0, 6, 9, 3, make_entry(0, 2));
    set_byte(model, 1, 6, 9, 2, make_entry(1, 3));
    model.set_threshold(5);
    model.set_curvature_slope(7);
    model.set_projection_slope(2);
    repeat_hit(hits, 5, 14, 6, 9, 11'd405);
    model.run_event(hits, words);
    expected = '{make_candidate(11'd405, 0, 1, 413, 14, 1), make_candidate(11'd405, 1, 1, 415, 26, 1)};
    expect_words("V", words, expected);

    // sector mask: the single cell_index event again, its sector masked
    model = new();
    hits.delete();
    set_byte(model, 0, 10, 0, 0, make_entry(0, 3));
    model.set_threshold(3);
    model.set_sector_mask(32'h0000_0002);
    repeat_hit(hits, 5, 0, 10, 0, 11'd17);
    model.run_masked_event(hits, words);
    expected = '{make_candidate(11'd17, 1, 1, 547, 4, 1)};
    expect_words("other sector masked", words, expected);
    model.set_sector_mask(32'hffff_0001);
    model.run_masked_event(hits, words);
    expected = '{make_candidate(11'd17, 1, 0, 0, 0, 0)};
    expect_words("sector masked", words, expected);
    expect_count("sector masked", model, 5);

    // last hit masked: four hits of sector 0 still give the peak, with the masked hit's tag
    hits.delete();
    repeat (4) hits.push_back(make_hit(0, 10, 0, 11'd3, 1'b0));
    hits.push_back(make_hit(2, 10, 0, 11'd18, 1'b1));
    model.set_sector_mask(32'h0000_0004);
    model.run_masked_event(hits, words);
    expected = '{make_candidate(11'd18, 1, 1, 547, 4, 1)};
    expect_words("last hit masked", words, expected);
    expect_count("last hit masked", model, 6);

    // a write during an event applies from the next event, either way
    hits.delete();
    repeat_hit(hits, 5, 0, 10, 0, 11'd19);
    model.set_sector_mask(32'h0000_0000);
    for (int i = 0; i < 2; i++) begin
      bit [23:0] kept[$];
      kept.delete();
      foreach (hits[j]) begin
        if (j == 2) model.set_sector_mask(i == 0 ? 32'h0000_0001 : 32'h0000_0000);
        if (model.take_hit(hits[j])) model.count_masked_hit();
        else kept.push_back(hits[j]);
      end
      model.run_kept(kept, 11'd19, words);
      expected = '{make_candidate(11'd19, 1, 1 - i, i == 0 ? 547 : 0, i == 0 ? 4 : 0, i == 0 ? 1 : 0)};
      expect_words(i == 0 ? "mask set in an event" : "mask cleared in an event", words, expected);
    end
    expect_count("mask written in an event", model, 11);

    // the count holds at its ceiling, and a clear keeps a hit counted at its edge
    model.masked_hits = 32'hffff_fffd;
    model.set_sector_mask(32'h0000_0001);
    model.run_masked_event(hits, words);
    expect_count("ceiling", model, 32'hffff_ffff);
    model.clear_masked_hits(1'b1);
    expect_count("clear with a hit", model, 1);
    model.core_reset();
    expect_count("core reset", model, 0);
    if (model.sector_mask != 0) begin
      $display("BENCH FAIL core reset left sector_mask at %h", model.sector_mask);
      errors++;
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end
endmodule
