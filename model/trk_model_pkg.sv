package trk_model_pkg;

  localparam int CELLS = 256;
  localparam int MAX_COLUMNS = 8;
  localparam int MAX_PEAKS = 8;
  localparam int COUNT_LIMIT = 127;
  localparam int NO_UPDATE = -32;
  localparam bit [31:0] COUNT_CEILING = 32'hffff_ffff;

  typedef struct {
    int cell_index;
    int column;
  } peak_t;

  // hit word fields
  function automatic int hit_sector(bit [23:0] hit);
    return int'(hit[23:20]);
  endfunction

  function automatic int hit_wire(bit [23:0] hit);
    return int'(hit[19:16]);
  endfunction

  function automatic int hit_bin(bit [23:0] hit);
    return int'(hit[15:12]);
  endfunction

  function automatic bit [10:0] hit_tag(bit [23:0] hit);
    return hit[11:1];
  endfunction

  function automatic bit hit_last(bit [23:0] hit);
    return hit[0];
  endfunction

  function automatic bit [23:0] make_hit(int sector, int wire_index, int bin, bit [10:0] tag, bit last);
    bit [23:0] hit;
    hit[23:20] = 4'(sector);
    hit[19:16] = 4'(wire_index);
    hit[15:12] = 4'(bin);
    hit[11:1] = tag;
    hit[0] = last;
    return hit;
  endfunction

  // candidate word fields
  function automatic bit [31:0] make_candidate(bit [10:0] tag, bit last, bit found, int azimuth, int curvature,
                                               int quality);
    bit [31:0] word;
    word[31:21] = tag;
    word[20] = last;
    word[19] = found;
    word[18:9] = 10'(azimuth);
    word[8:3] = 6'(curvature);
    word[2:0] = 3'(quality);
    return word;
  endfunction

  function automatic string candidate_text(bit [31:0] word);
    return $sformatf("tag %0d last %0d found %0d azimuth %0d curvature %0d quality %0d", word[31:21], word[20],
                     word[19], word[18:9], word[8:3], word[2:0]);
  endfunction

  // table byte {offset[5:0], q[1:0]}
  function automatic bit [7:0] make_entry(int offset, int q);
    bit [7:0] entry;
    entry[7:2] = 6'(offset);
    entry[1:0] = 2'(q);
    return entry;
  endfunction

  function automatic int entry_offset(bit [7:0] entry);
    return int'($signed(entry[7:2]));
  endfunction

  function automatic int entry_q(bit [7:0] entry);
    return int'(entry[1:0]);
  endfunction

  function automatic int wrap_cell(int cell_index);
    return ((cell_index % CELLS) + CELLS) % CELLS;
  endfunction

  function automatic int entry_cell(int sector, bit [7:0] entry);
    return wrap_cell(16 * sector + 8 + entry_offset(entry));
  endfunction

  class trk_model;
    int columns;

    bit [31:0] table_low[512];
    bit [31:0] table_high[512];
    int threshold;
    int curvature_slope;
    int projection_slope;
    bit [15:0] sector_mask;
    bit [15:0] event_mask;
    bit event_open;
    bit [31:0] masked_hits;

    int count[MAX_COLUMNS][CELLS];
    int sum_x[MAX_COLUMNS][CELLS];
    int sum_w[MAX_COLUMNS][CELLS];

    function new(int columns = MAX_COLUMNS);
      this.columns = columns;
      threshold = 0;
      curvature_slope = 0;
      projection_slope = 0;
      core_reset();
      foreach (table_low[i]) begin
        table_low[i] = 32'h8080_8080;
        table_high[i] = 32'h8080_8080;
      end
      clear();
    endfunction

    function void clear();
      foreach (count[j, k]) begin
        count[j][k] = 0;
        sum_x[j][k] = 0;
        sum_w[j][k] = 0;
      end
    endfunction

    // configuration registers as written over the ring
    function void set_threshold(bit [31:0] value);
      threshold = int'(value[6:0]);
    endfunction

    function void set_curvature_slope(bit [31:0] value);
      curvature_slope = int'($signed(value[7:0]));
    endfunction

    function void set_projection_slope(bit [31:0] value);
      projection_slope = int'($signed(value[7:0]));
    endfunction

    function void set_sector_mask(bit [31:0] value);
      sector_mask = value[15:0];
    endfunction

    // a write to masked_hits clears it; a hit counted at the same edge is counted after the clear
    function void clear_masked_hits(bit counted_at_clear);
      masked_hits = {31'b0, counted_at_clear};
    endfunction

    // what a core reset clears besides the threshold and slopes; a ring reset clears none of it
    function void core_reset();
      sector_mask = '0;
      event_mask = '0;
      event_open = 1'b0;
      masked_hits = '0;
    endfunction

    // sector mask, judged once for each hit at its transfer: the first hit of an event against
    // sector_mask, the later ones against the mask that the first hit latched; returns 1 if masked
    // and leaves the count to the caller
    function bit take_hit(bit [23:0] hit);
      bit masked;
      masked = event_open ? event_mask[hit_sector(hit)] : sector_mask[hit_sector(hit)];
      if (!event_open) event_mask = sector_mask;
      event_open = !hit_last(hit);
      return masked;
    endfunction

    // raised at the edge after a masked hit's transfer
    function void count_masked_hit();
      if (masked_hits != COUNT_CEILING) masked_hits++;
    endfunction

    function bit [7:0] entry(bit side, int wire_index, int bin, int column);
      bit [8:0] address;
      bit [31:0] word;
      address = {side, 4'(wire_index), 4'(bin)};
      word = column < 4 ? table_low[address] : table_high[address];
      return word[8*(column%4)+:8];
    endfunction

    // fill
    function void update(int sector, int wire_index, int bin, bit side);
      for (int column = 0; column < columns; column++) begin
        bit [7:0] byte_value;
        int cell_index;
        byte_value = entry(side, wire_index, bin, column);
        if (entry_offset(byte_value) == NO_UPDATE) continue;
        cell_index = entry_cell(sector, byte_value);
        if (count[column][cell_index] < COUNT_LIMIT) begin
          count[column][cell_index] += 1;
          sum_x[column][cell_index] += 2 * entry_q(byte_value) - 3;
          sum_w[column][cell_index] += wire_index - 8;
        end
      end
    endfunction

    function void add_hit(bit [23:0] hit);
      update(hit_sector(hit), hit_wire(hit), hit_bin(hit), 1'b0);
      update(hit_sector(hit), hit_wire(hit), hit_bin(hit), 1'b1);
    endfunction

    // count with zero outside the columns and wrap-around in azimuth
    function int n(int column, int cell_index);
      if (column < 0 || column >= columns) return 0;
      return count[column][wrap_cell(cell_index)];
    endfunction

    function bit is_peak(int cell_index, int column);
      int value;
      value = n(column, cell_index);
      if (value < threshold || value < 1) return 0;

      // preceding neighbours must be strictly lower
      if (!(value > n(column - 1, cell_index - 1))) return 0;
      if (!(value > n(column, cell_index - 1))) return 0;
      if (!(value > n(column + 1, cell_index - 1))) return 0;
      if (!(value > n(column - 1, cell_index))) return 0;

      // following neighbours may be equal
      if (!(value >= n(column + 1, cell_index))) return 0;
      if (!(value >= n(column - 1, cell_index + 1))) return 0;
      if (!(value >= n(column, cell_index + 1))) return 0;
      if (!(value >= n(column + 1, cell_index + 1))) return 0;
      return 1;
    endfunction

    // every peak in scan order: rows 1 to 255, then row 0
    function void find_peaks(ref peak_t peaks[$]);
      peaks.delete();
      for (int row = 1; row <= CELLS; row++) begin
        int cell_index;
        cell_index = row % CELLS;
        for (int column = 0; column < columns; column++) begin
          if (is_peak(cell_index, column)) begin
            peak_t peak;
            peak.cell_index = cell_index;
            peak.column = column;
            peaks.push_back(peak);
          end
        end
      end
    endfunction

    function int column_sum(int column, int cell_index);
      return n(column, cell_index - 1) + n(column, cell_index) + n(column, cell_index + 1);
    endfunction

    // fit of one peak; returns {azimuth[9:0], curvature[5:0], quality[2:0]}
    function bit [18:0] fit(int cell_index, int column);
      int n0, sx, sw;
      int left, centre, right, total;
      int d, curvature, numerator, f, a, phi_ref, phi_tc, azimuth, quality;
      n0 = count[column][cell_index];
      sx = sum_x[column][cell_index];
      sw = sum_w[column][cell_index];

      // curvature from the neighbouring columns
      left = column_sum(column - 1, cell_index);
      centre = column_sum(column, cell_index);
      right = column_sum(column + 1, cell_index);
      total = left + centre + right;
      d = (4 * (right - left)) / total;
      curvature = 8 * column + 4 + d;

      // azimuth at the reference wire_index, then at the timing counter
      numerator = 16 * sx - d * curvature_slope * sw;
      f = numerator / n0;
      if (f < -512) f = -512;
      if (f > 511) f = 511;
      a = 128 * cell_index + 64 + f;
      phi_ref = (a >>> 5) & 1023;
      phi_tc = (phi_ref + ((projection_slope * (curvature - 32)) >>> 3)) & 1023;
      azimuth = (phi_tc + 512) & 1023;
      quality = n0 >> 2;
      if (quality > 7) quality = 7;
      return {10'(azimuth), 6'(curvature), 3'(quality)};
    endfunction

    // words of the scanned event; the histogram is cleared afterwards
    function void finish_event(bit [10:0] tag, ref bit [31:0] words[$]);
      peak_t peaks[$];
      int kept;
      words.delete();
      find_peaks(peaks);
      kept = peaks.size() < MAX_PEAKS ? peaks.size() : MAX_PEAKS;
      if (kept == 0) begin
        words.push_back(make_candidate(tag, 1'b1, 1'b0, 0, 0, 0));
      end else begin
        for (int i = 0; i < kept; i++) begin
          bit [18:0] result;
          result = fit(peaks[i].cell_index, peaks[i].column);
          words.push_back(make_candidate(tag, i == kept - 1, 1'b1, int'(result[18:9]), int'(result[8:3]),
                                         int'(result[2:0])));
        end
      end
      clear();
    endfunction

    // a whole event: the tag is that of the hit that carries last
    function void run_event(bit [23:0] hits[$], ref bit [31:0] words[$]);
      clear();
      foreach (hits[i]) add_hit(hits[i]);
      finish_event(hit_tag(hits[hits.size()-1]), words);
    endfunction

    // the unmasked hits of an event, with the tag of its last hit, which may be masked
    function void run_kept(bit [23:0] kept[$], bit [10:0] tag, ref bit [31:0] words[$]);
      clear();
      foreach (kept[i]) add_hit(kept[i]);
      finish_event(tag, words);
    endfunction

    // a whole event through the sector mask as it stands now
    function void run_masked_event(bit [23:0] hits[$], ref bit [31:0] words[$]);
      bit [23:0] kept[$];
      foreach (hits[i]) begin
        if (take_hit(hits[i])) count_masked_hit();
        else kept.push_back(hits[i]);
      end
      run_kept(kept, hit_tag(hits[hits.size()-1]), words);
    endfunction
  endclass

endpackage
