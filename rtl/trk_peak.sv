module trk_peak #(
  parameter int COLUMNS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  row_valid,
  input  logic [7:0]            row_cell,
  input  logic [COLUMNS*32-1:0] row_data,
  input  logic [10:0]           row_tag,
  input  logic [6:0]            threshold,
  output logic                  peak_room,
  output logic                  peak_valid,
  output logic [78:0]           peak_data,
  output logic                  peak_next_valid,
  output logic                  peak_next_marker,
  input  logic [1:0]            peak_pop
);

  localparam int SLOTS = (COLUMNS + 1) / 2;
  localparam int PADDED = 2 * SLOTS + 2;
  localparam int DEPTH = 18;
  localparam int EVENT_ENTRIES = 9;
  localparam int KEEP = 8;

  // input register
  logic                     new_valid;
  logic [7:0]               new_cell;
  logic [10:0]              new_tag;
  logic [COLUMNS-1:0][27:0] new_row;
  logic                     new_clk;

  trk_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= row_valid;
    end
  end

  always_ff @(posedge new_clk) begin
    new_cell <= row_cell;
    new_tag <= row_tag;
    for (int c = 0; c < COLUMNS; c++) begin
      new_row[c] <= row_data[32*c +: 28];
    end
  end

  // row window
  logic [COLUMNS-1:0][27:0] older_row;
  logic [COLUMNS-1:0][27:0] middle_row;
  logic                     middle_last;
  logic                     window_clk;

  trk_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (new_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    older_row <= middle_row;
    middle_row <= new_row;
    middle_last <= (new_cell == 8'd255);
  end

  // rows 0 and 1 wait for the end of the scan
  // They are copied at row 2 of the next scan, after the previous scan's rows 255 and 0 have
  // been written out.
  logic [COLUMNS-1:0][27:0] first_row;
  logic [COLUMNS-1:0][6:0]  second_row;
  logic [10:0]              event_tag;
  logic                     save_rows;
  logic                     saved_clk;

  assign save_rows = new_valid & (new_cell == 8'd2);

  trk_clock_gate u_saved_gate (
    .clk         (clk),
    .enable      (save_rows),
    .test_enable (scan_en),
    .gated_clk   (saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    first_row <= older_row;
    event_tag <= new_tag;
    for (int c = 0; c < COLUMNS; c++) begin
      second_row[c] <= middle_row[c][6:0];
    end
  end

  // decision schedule
  // Rows 255 and 0 are decided as soon as the serializer can take them, while the next scan's
  // rows 0 and 1 may already shift through the window, so middle_last tells where row 255 is.
  logic decide_row;
  logic decide_last;
  logic decide_first;
  logic decide;
  logic last_pending;
  logic first_pending;
  logic serial_more;

  assign decide_row = new_valid & (new_cell >= 8'd2);
  assign decide_last = last_pending & ~serial_more;
  assign decide_first = first_pending & ~serial_more;
  assign decide = decide_row | decide_last | decide_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      last_pending <= (last_pending & ~decide_last) | (new_valid & (new_cell == 8'd255));
      first_pending <= (first_pending & ~decide_first) | decide_last;
    end
  end

  // window of the decided row
  logic [COLUMNS+1:0][6:0] above;
  logic [COLUMNS+1:0][6:0] center;
  logic [COLUMNS+1:0][6:0] below;

  always_comb begin
    above = '0;
    center = '0;
    below = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      above[c+1] = older_row[c][6:0];
      center[c+1] = middle_row[c][6:0];
      below[c+1] = new_row[c][6:0];
      if (decide_last) begin
        below[c+1] = first_row[c][6:0];
      end
      if (decide_first) begin
        above[c+1] = middle_last ? middle_row[c][6:0] : older_row[c][6:0];
        center[c+1] = first_row[c][6:0];
        below[c+1] = second_row[c];
      end
    end
  end

  // maximum rule and column sums
  logic [COLUMNS-1:0]      peak_flag;
  logic [COLUMNS-1:0][8:0] window_sum;
  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0]        slot_odd;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic [6:0] count;
      count = center[c+1];
      peak_flag[c] = (count >= threshold) & (count != 7'd0);
      peak_flag[c] &= (count > above[c]) & (count > above[c+1]) & (count > above[c+2]);
      peak_flag[c] &= (count > center[c]) & (count >= center[c+2]);
      peak_flag[c] &= (count >= below[c]) & (count >= below[c+1]) & (count >= below[c+2]);
      window_sum[c] = {2'b0, above[c+1]} + {2'b0, count} + {2'b0, below[c+1]};
    end
  end

  // neighbouring columns can never both hold a peak, so a column pair is one slot
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_valid[i] = peak_flag[2*i];
      slot_odd[i] = 1'b0;
      if (2 * i + 1 < COLUMNS) begin
        slot_valid[i] = peak_flag[2*i] | peak_flag[2*i+1];
        slot_odd[i] = peak_flag[2*i+1];
      end
    end
  end

  // serializer state
  logic [SLOTS-1:0]        serial_mask;
  logic                    serial_close;
  logic [SLOTS-1:0]        serial_odd;
  logic [COLUMNS-1:0][8:0] serial_sum;
  logic [7:0]              serial_cell;
  logic                    serial_saved;
  logic                    serial_wrap;
  logic [3:0]              kept;
  logic [SLOTS-1:0]        serial_rest;
  logic [SLOTS-1:0]        serial_remaining;
  logic [SLOTS-1:0]        first_hot;
  logic [SLOTS-1:0]        second_hot;
  logic                    write_first;
  logic                    write_second;
  logic                    write_marker;
  logic                    closing;
  logic                    decided_clk;

  assign serial_rest = serial_mask & (serial_mask - 1'b1);
  assign first_hot = serial_mask & ~serial_rest;
  assign serial_remaining = serial_rest & (serial_rest - 1'b1);
  assign second_hot = serial_rest & ~serial_remaining;

  assign write_first = (|serial_mask) & (kept < 4'(KEEP));
  assign write_second = (|serial_rest) & (kept < 4'(KEEP - 1));
  assign serial_more = (|serial_remaining) & (kept < 4'(KEEP - 2));

  // The last peak of row 0 carries the end mark, so a full row 0 still takes two cycles. A lone
  // end marker is written only when row 0 adds no peak.
  assign write_marker = serial_close & ~write_first;
  assign closing = serial_close & ~serial_more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_mask <= '0;
      serial_close <= 1'b0;
      kept <= '0;
    end else begin
      if (decide) begin
        serial_mask <= slot_valid;
        serial_close <= decide_first;
      end else begin
        serial_mask <= serial_more ? serial_remaining : '0;
        serial_close <= serial_close & serial_more;
      end
      if (closing) begin
        kept <= '0;
      end else begin
        kept <= kept + {3'b0, write_first} + {3'b0, write_second};
      end
    end
  end

  trk_clock_gate u_decided_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (decided_clk)
  );

  always_ff @(posedge decided_clk) begin
    serial_odd <= slot_odd;
    serial_sum <= window_sum;
    serial_saved <= decide_first;
    serial_wrap <= decide_last;
    if (decide_row) begin
      serial_cell <= new_cell - 8'd1;
    end else if (decide_last) begin
      serial_cell <= 8'd255;
    end else begin
      serial_cell <= 8'd0;
    end
  end

  // peaks of the slots
  logic [PADDED-1:0][27:0] source;
  logic [PADDED-1:0][8:0]  sum_padded;
  logic [SLOTS-1:0][65:0]  slot_entry;
  logic [65:0]             first_entry;
  logic [65:0]             second_entry;

  always_comb begin
    source = '0;
    sum_padded = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (serial_saved) begin
        source[c] = first_row[c];
      end else if (serial_wrap & middle_last) begin
        source[c] = middle_row[c];
      end else begin
        source[c] = older_row[c];
      end
      sum_padded[c+1] = serial_sum[c];
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [2:0]  column;
      logic [27:0] word;
      logic [8:0]  left;
      logic [8:0]  middle;
      logic [8:0]  right;
      column = 3'(2 * i);
      word = source[2*i];
      left = sum_padded[2*i];
      middle = sum_padded[2*i+1];
      right = sum_padded[2*i+2];
      if (serial_odd[i]) begin
        column = 3'(2 * i + 1);
        word = source[2*i+1];
        left = sum_padded[2*i+1];
        middle = sum_padded[2*i+2];
        right = sum_padded[2*i+3];
      end
      slot_entry[i] = {serial_cell, column, word, left, middle, right};
    end
  end

  always_comb begin
    first_entry = '0;
    second_entry = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (first_hot[i]) begin
        first_entry = first_entry | slot_entry[i];
      end
      if (second_hot[i]) begin
        second_entry = second_entry | slot_entry[i];
      end
    end
  end

  // peak queue
  logic [4:0]  fill;
  logic [78:0] head_data;
  logic        next_found;

  trk_peak_queue #(.WIDTH(79)) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_first  (write_first | write_marker),
    .first_data   ({write_first, closing & ~write_second, event_tag, first_entry}),
    .write_second (write_second),
    .second_data  ({1'b1, closing, event_tag, second_entry}),
    .pop          (peak_pop),
    .fill         (fill),
    .head_data    (head_data),
    .next_found   (next_found)
  );

  assign peak_valid = (fill != 5'd0);
  assign peak_data = head_data;
  assign peak_next_valid = (fill > 5'd1);
  assign peak_next_marker = peak_next_valid & ~next_found;

  // room for a whole event, counting the entries that open events may still write
  logic                 event_open;
  logic [5:0]           reserve;
  logic [5:0]           reserve_next;
  logic [5:0]           fill_reserve;
  logic [5:0]           kept_partial;
  logic [5:0]           kept_majority;
  logic [5:0]           fill_kept;
  logic [1:0][3:0]      open_room;
  logic [1:0][1:0][3:0] close_room;
  logic [3:0]           room_by_pop;
  logic [1:0]           writes;

  assign event_open = new_valid & (new_cell == 8'd0);
  assign writes = {1'b0, write_first | write_marker} + {1'b0, write_second};

  always_comb begin
    reserve_next = reserve;
    if (event_open) begin
      reserve_next = reserve_next + 6'(EVENT_ENTRIES);
    end
    if (closing) begin
      reserve_next = reserve_next - 6'(EVENT_ENTRIES) + {2'b0, kept};
    end else begin
      reserve_next = reserve_next - {4'b0, writes};
    end
  end

  // next fill plus reservation, from registers alone
  // The writes of a cycle cancel against the reservation unless the event closes, and a closing
  // cycle always writes its first entry. Only event_open, closing, write_second and the pop are
  // then left to select among compares made ahead.
  trk_prefix_adder #(.WIDTH(6)) u_fill_reserve_add (
    .a   ({1'b0, fill}),
    .b   (reserve),
    .sum (fill_reserve)
  );

  assign kept_partial = {1'b0, fill} ^ reserve ^ {2'b0, kept};
  assign kept_majority = ({1'b0, fill} & reserve) | ({1'b0, fill} & {2'b0, kept}) | (reserve & {2'b0, kept});

  trk_prefix_adder #(.WIDTH(6)) u_fill_kept_add (
    .a   (kept_partial),
    .b   ({kept_majority[4:0], 1'b0}),
    .sum (fill_kept)
  );

  // The pop comes late from the fit through the queue head, so it selects last.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int p = 0; p < 4; p++) begin
        open_room[e][p] = (fill_reserve + 6'(EVENT_ENTRIES * e - p) <= 6'(DEPTH - EVENT_ENTRIES));
        for (int w = 0; w < 2; w++) begin
          close_room[e][w][p] = (fill_kept + 6'(EVENT_ENTRIES * e + 1 + w - EVENT_ENTRIES - p) <= 6'(DEPTH - EVENT_ENTRIES));
        end
      end
    end
  end

  assign room_by_pop = closing ? close_room[event_open][write_second] : open_room[event_open];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve <= '0;
      peak_room <= 1'b0;
    end else begin
      reserve <= reserve_next;
      peak_room <= room_by_pop[peak_pop];
    end
  end

  // checks
  // The checks wait for one clock after reset, so that a simulation that starts with unknown
  // registers does not fail at the first reset edge.
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (~(row_valid & new_valid));
      assert (~decide_row | ~(serial_more | last_pending | first_pending));
      assert (reserve + {1'b0, fill} <= 6'(DEPTH));
      assert (~decide | ((peak_flag & (peak_flag >> 1)) == '0));
    end
  end

endmodule
