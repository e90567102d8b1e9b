module trk_fit #(
  parameter int COLUMNS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  curvature_slope,
  input  logic [7:0]  projection_slope,
  input  logic        peak_valid,
  input  logic [78:0] peak_data,
  input  logic        peak_next_valid,
  input  logic        peak_next_marker,
  output logic [1:0]  peak_pop,
  output logic        cand_valid,
  output logic [31:0] cand_data,
  input  logic        cand_ready
);

  localparam int OUTPUT_DEPTH = 4;
  localparam int QUEUE_DEPTH = OUTPUT_DEPTH - 1;
  localparam int STEPS = 10;

  // queue head
  logic        head_found;
  logic        head_end;
  logic [10:0] head_tag;
  logic [7:0]  head_cell;
  logic [2:0]  head_column;
  logic [10:0] head_sum_w;
  logic [9:0]  head_sum_x;
  logic [6:0]  head_count;
  logic [8:0]  head_left;
  logic [8:0]  head_center;
  logic [8:0]  head_right;

  assign {head_found, head_end, head_tag, head_cell, head_column, head_sum_w, head_sum_x, head_count, head_left, head_center, head_right} = peak_data;

  // issue when every word in flight has a place in the output queue
  logic [2:0] committed;
  logic       head_known;
  logic       head_last;
  logic       issue;
  logic       transfer;

  assign head_known = ~head_found | head_end | peak_next_valid;
  assign head_last = ~head_found | head_end | peak_next_marker;
  assign issue = peak_valid & head_known & (committed < 3'(OUTPUT_DEPTH));
  assign transfer = cand_valid & cand_ready;

  // a peak followed by a lone end marker is the last word, and both leave the queue together
  always_comb begin
    peak_pop = 2'd0;
    if (issue) begin
      peak_pop = (head_found & ~head_end & peak_next_marker) ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed + {2'b0, issue} - {2'b0, transfer};
    end
  end

  // issued entry
  logic               issued_valid;
  logic               issued_found;
  logic               issued_last;
  logic [10:0]        issued_tag;
  logic [7:0]         issued_cell;
  logic [2:0]         issued_column;
  logic [6:0]         issued_count;
  logic signed [9:0]  issued_sum_x;
  logic signed [10:0] issued_sum_w;
  logic [8:0]         issued_left;
  logic [8:0]         issued_center;
  logic [8:0]         issued_right;
  logic               issued_clk;

  trk_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_found <= head_found;
    issued_last <= head_last;
    issued_tag <= head_tag;
    issued_cell <= head_cell;
    issued_column <= head_column;
    issued_count <= head_count;
    issued_sum_x <= head_sum_x;
    issued_sum_w <= head_sum_w;
    issued_left <= head_left;
    issued_center <= head_center;
    issued_right <= head_right;
  end

  // window total, difference and the two halves of K times sum_w
  logic               summed_valid;
  logic               summed_found;
  logic               summed_last;
  logic [10:0]        summed_tag;
  logic [7:0]         summed_cell;
  logic [2:0]         summed_column;
  logic [6:0]         summed_count;
  logic signed [9:0]  summed_sum_x;
  logic [10:0]        summed_total;
  logic [8:0]         summed_difference;
  logic               summed_negative;
  logic signed [14:0] summed_slope_low;
  logic signed [14:0] summed_slope_high;
  logic               summed_clk;
  logic signed [14:0] sum_w_wide;
  logic signed [14:0] slope_low_factor;
  logic signed [14:0] slope_high_factor;

  assign sum_w_wide = 15'(issued_sum_w);
  assign slope_low_factor = signed'({11'b0, curvature_slope[3:0]});
  assign slope_high_factor = 15'(signed'(curvature_slope[7:4]));

  trk_clock_gate u_summed_gate (
    .clk         (clk),
    .enable      (issued_valid),
    .test_enable (scan_en),
    .gated_clk   (summed_clk)
  );

  always_ff @(posedge summed_clk) begin
    summed_found <= issued_found;
    summed_last <= issued_last;
    summed_tag <= issued_tag;
    summed_cell <= issued_cell;
    summed_column <= issued_column;
    summed_count <= issued_count;
    summed_sum_x <= issued_sum_x;
    summed_total <= {2'b0, issued_left} + {2'b0, issued_center} + {2'b0, issued_right};
    summed_negative <= issued_right < issued_left;
    if (issued_right < issued_left) begin
      summed_difference <= issued_left - issued_right;
    end else begin
      summed_difference <= issued_right - issued_left;
    end
    summed_slope_low <= sum_w_wide * slope_low_factor;
    summed_slope_high <= sum_w_wide * slope_high_factor;
  end

  // curvature correction d by comparing 4 |NR - NL| with N and 2N
  // The maximum rule keeps each side column of the window below 3 n0, while NC is at least n0,
  // so d never leaves -2..2.
  logic               bent_valid;
  logic               bent_found;
  logic               bent_last;
  logic [10:0]        bent_tag;
  logic [7:0]         bent_cell;
  logic [2:0]         bent_column;
  logic [6:0]         bent_count;
  logic signed [9:0]  bent_sum_x;
  logic               bent_negative;
  logic [1:0]         bent_magnitude;
  logic signed [18:0] bent_slope;
  logic               bent_clk;
  logic [12:0]        total_once;
  logic [12:0]        total_twice;
  logic [12:0]        difference_four;
  logic [1:0]         magnitude;

  assign total_once = {2'b0, summed_total};
  assign total_twice = {1'b0, summed_total, 1'b0};
  assign difference_four = {2'b0, summed_difference, 2'b0};

  always_comb begin
    magnitude = 2'd0;
    if (difference_four >= total_twice) begin
      magnitude = 2'd2;
    end else if (difference_four >= total_once) begin
      magnitude = 2'd1;
    end
  end

  trk_clock_gate u_bent_gate (
    .clk         (clk),
    .enable      (summed_valid),
    .test_enable (scan_en),
    .gated_clk   (bent_clk)
  );

  always_ff @(posedge bent_clk) begin
    bent_found <= summed_found;
    bent_last <= summed_last;
    bent_tag <= summed_tag;
    bent_cell <= summed_cell;
    bent_column <= summed_column;
    bent_count <= summed_count;
    bent_sum_x <= summed_sum_x;
    bent_negative <= summed_negative;
    bent_magnitude <= magnitude;
    bent_slope <= 19'(summed_slope_low) + (19'(summed_slope_high) <<< 4);
  end

  // numerator 16 Sx - d K Sw and curvature 8c + 4 + d
  logic               scaled_valid;
  logic               scaled_found;
  logic               scaled_last;
  logic [10:0]        scaled_tag;
  logic [7:0]         scaled_cell;
  logic [6:0]         scaled_count;
  logic signed [19:0] scaled_numerator;
  logic [5:0]         scaled_curvature;
  logic               scaled_clk;
  logic signed [19:0] sum_x_sixteen;
  logic signed [19:0] correction;
  logic [5:0]         column_middle;

  assign sum_x_sixteen = 20'(bent_sum_x) <<< 4;
  always_comb begin
    correction = 20'sd0;
    if (bent_magnitude[1]) begin
      correction = 20'(bent_slope) <<< 1;
    end else if (bent_magnitude[0]) begin
      correction = 20'(bent_slope);
    end
  end
  assign column_middle = {bent_column, 3'b100};

  trk_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (bent_valid),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_found <= bent_found;
    scaled_last <= bent_last;
    scaled_tag <= bent_tag;
    scaled_cell <= bent_cell;
    scaled_count <= bent_count;
    if (bent_negative) begin
      scaled_numerator <= sum_x_sixteen + correction;
      scaled_curvature <= column_middle - {4'b0, bent_magnitude};
    end else begin
      scaled_numerator <= sum_x_sixteen - correction;
      scaled_curvature <= column_middle + {4'b0, bent_magnitude};
    end
  end

  // divider input, with the projection and the overflow test
  logic [18:0]       magnitude_bits;
  logic signed [5:0] curvature_centered;
  logic [9:0]        projection;

  // |16 Sx - d K Sw| stays below 2^19 for any field values. A negative numerator is divided in
  // one's complement, and the quotient is corrected at the end.
  assign magnitude_bits = scaled_numerator[19] ? ~scaled_numerator[18:0] : scaled_numerator[18:0];
  assign curvature_centered = signed'({~scaled_curvature[5], scaled_curvature[4:0]});
  assign projection = 10'((14'(signed'(projection_slope)) * 14'(curvature_centered)) >>> 3);

  logic        divide_found [STEPS+1];
  logic        divide_last [STEPS+1];
  logic [10:0] divide_tag [STEPS+1];
  logic [6:0]  divide_count [STEPS+1];
  logic [5:0]  divide_curvature [STEPS+1];
  logic [9:0]  divide_base [STEPS+1];
  logic        divide_negative [STEPS+1];
  logic        divide_overflow [STEPS+1];
  logic [6:0]  divide_remainder [STEPS+1];
  logic [9:0]  divide_bits [STEPS+1];
  logic [STEPS-1:0] divide_valid;

  assign divide_found[0] = scaled_found;
  assign divide_last[0] = scaled_last;
  assign divide_tag[0] = scaled_tag;
  assign divide_count[0] = scaled_count;
  assign divide_curvature[0] = scaled_curvature;
  assign divide_base[0] = {scaled_cell, 2'b10} + projection + 10'd512;
  assign divide_negative[0] = scaled_numerator[19];
  assign divide_overflow[0] = magnitude_bits[18:10] >= {2'b0, scaled_count};
  assign divide_remainder[0] = magnitude_bits[16:10];
  assign divide_bits[0] = magnitude_bits[9:0];

  // one quotient bit a stage
  for (genvar s = 0; s < STEPS; s++) begin : g_step
    logic [7:0]  trial;
    logic        fits;
    logic [6:0]  reduced;
    logic        step_clk;
    logic        found;
    logic        last;
    logic [10:0] tag;
    logic [6:0]  count;
    logic [5:0]  curvature;
    logic [9:0]  base;
    logic        negative;
    logic        overflow;
    logic [6:0]  remainder;
    logic [9:0]  bits;

    assign trial = {divide_remainder[s], divide_bits[s][9]};
    assign fits = trial >= {1'b0, divide_count[s]};
    assign reduced = trial[6:0] - divide_count[s];

    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      ((s == 0) ? scaled_valid : divide_valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
      found <= divide_found[s];
      last <= divide_last[s];
      tag <= divide_tag[s];
      count <= divide_count[s];
      curvature <= divide_curvature[s];
      base <= divide_base[s];
      negative <= divide_negative[s];
      overflow <= divide_overflow[s];
      remainder <= fits ? reduced : trial[6:0];
      bits <= {divide_bits[s][8:0], fits};
    end

    assign divide_found[s+1] = found;
    assign divide_last[s+1] = last;
    assign divide_tag[s+1] = tag;
    assign divide_count[s+1] = count;
    assign divide_curvature[s+1] = curvature;
    assign divide_base[s+1] = base;
    assign divide_negative[s+1] = negative;
    assign divide_overflow[s+1] = overflow;
    assign divide_remainder[s+1] = remainder;
    assign divide_bits[s+1] = bits;
  end

  // f with truncation toward zero and the clamp to -512..511, of which only f >>> 5 is kept
  logic        fitted_valid;
  logic        fitted_found;
  logic        fitted_last;
  logic [10:0] fitted_tag;
  logic [9:0]  fitted_base;
  logic [5:0]  fitted_curvature;
  logic [2:0]  fitted_quality;
  logic [4:0]  fitted_offset;
  logic        fitted_clk;
  logic [9:0]  quotient;
  logic        limit;
  logic        exact;

  assign quotient = divide_bits[STEPS];
  assign limit = divide_overflow[STEPS] | quotient[9];
  assign exact = divide_remainder[STEPS] == divide_count[STEPS] - 7'd1;

  trk_clock_gate u_fitted_gate (
    .clk         (clk),
    .enable      (divide_valid[STEPS-1]),
    .test_enable (scan_en),
    .gated_clk   (fitted_clk)
  );

  always_ff @(posedge fitted_clk) begin
    fitted_found <= divide_found[STEPS];
    fitted_last <= divide_last[STEPS];
    fitted_tag <= divide_tag[STEPS];
    fitted_base <= divide_base[STEPS];
    fitted_curvature <= divide_curvature[STEPS];
    fitted_quality <= (|divide_count[STEPS][6:5]) ? 3'd7 : divide_count[STEPS][4:2];
    if (!divide_negative[STEPS]) begin
      fitted_offset <= limit ? 5'b01111 : quotient[9:5];
    end else if (limit) begin
      fitted_offset <= 5'b10000;
    end else if (exact) begin
      fitted_offset <= ~quotient[9:5];
    end else begin
      fitted_offset <= 5'((~quotient + 10'd1) >> 5);
    end
  end

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      summed_valid <= 1'b0;
      bent_valid <= 1'b0;
      scaled_valid <= 1'b0;
      fitted_valid <= 1'b0;
      divide_valid <= '0;
    end else begin
      issued_valid <= issue;
      summed_valid <= issued_valid;
      bent_valid <= summed_valid;
      scaled_valid <= bent_valid;
      divide_valid <= {divide_valid[STEPS-2:0], scaled_valid};
      fitted_valid <= divide_valid[STEPS-1];
    end
  end

  // candidate word
  logic [9:0]  azimuth;
  logic [31:0] word;

  assign azimuth = fitted_base + {{5{fitted_offset[4]}}, fitted_offset};

  always_comb begin
    word = {fitted_tag, fitted_last, 1'b0, 19'b0};
    if (fitted_found) begin
      word = {fitted_tag, fitted_last, 1'b1, azimuth, fitted_curvature, fitted_quality};
    end
  end

  // output queue behind the output register
  logic [31:0] queue_word [QUEUE_DEPTH];
  logic [31:0] queued_word;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_fill;
  logic        output_free;
  logic        load_queued;
  logic        load_direct;
  logic        push;
  logic        output_clk;

  assign output_free = ~cand_valid | transfer;
  assign load_queued = output_free & (queue_fill != 2'd0);
  assign load_direct = output_free & (queue_fill == 2'd0) & fitted_valid;
  assign push = fitted_valid & ~load_direct;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_output_entry
    logic        entry_clk;
    logic [31:0] held;

    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (queue_write == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= word;
    end

    assign queue_word[e] = held;
  end

  always_comb begin
    queued_word = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_read == 2'(e)) begin
        queued_word = queue_word[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_fill <= '0;
      cand_valid <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (load_queued) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      queue_fill <= queue_fill + {1'b0, push} - {1'b0, load_queued};
      if (output_free) begin
        cand_valid <= load_queued | load_direct;
      end
    end
  end

  trk_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_queued | load_direct),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_data <= '0;
    end else if (load_queued) begin
      cand_data <= queued_word;
    end else begin
      cand_data <= word;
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
      assert (committed <= 3'(OUTPUT_DEPTH));
      assert (~summed_valid | ~summed_found | ({2'b0, summed_difference, 2'b0} < {2'b0, summed_total} + {1'b0, summed_total, 1'b0}));
      assert (~push | (queue_fill < 2'(QUEUE_DEPTH)));
      assert (~issue | ~head_found | ({1'b0, head_column} < 4'(COLUMNS)));
    end
  end

endmodule
