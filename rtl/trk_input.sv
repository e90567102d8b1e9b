module trk_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        timed_rst_n,
  input  logic        hit_valid,
  input  logic [23:0] hit_data,
  output logic        hit_ready,
  input  logic [1:0]  phase,
  input  logic        fill_half,
  input  logic        release_ok,
  input  logic        sweep_busy,
  input  logic        enable,
  input  logic [15:0] sector_mask,
  output logic        dropped,
  output logic        issue_valid,
  output logic        issue_side,
  output logic [3:0]  sector,
  output logic [3:0]  wire_index,
  output logic [3:0]  bin,
  output logic        half,
  output logic        event_end,
  output logic [10:0] event_tag
);

  logic        hit_loaded;
  logic        transfer;
  logic        event_open;
  logic [15:0] event_mask;
  logic        drop;

  // ready for phase 3
  // A word with last is only taken when the release rule allows it. The word presented in
  // phase 2 is held by the source, so a word without last can be let in regardless.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= (phase == 2'd2) & ~sweep_busy & enable & (release_ok | (hit_valid & ~hit_data[0]));
    end
  end

  assign transfer = hit_valid & hit_ready;

  // sector mask
  // Each hit is judged once, at its transfer edge: the first hit of an event against
  // sector_mask, the later hits against the mask latched at that first hit, so that a
  // write during an event applies from the next one. A dropped hit is taken like any
  // other and ends its event with last, but it loads no lookup.
  assign drop = event_open ? event_mask[hit_data[23:20]] : sector_mask[hit_data[23:20]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      event_mask <= 16'd0;
      dropped <= 1'b0;
    end else begin
      dropped <= transfer & drop;
      if (transfer) begin
        event_open <= ~hit_data[0];
        if (!event_open) begin
          event_mask <= sector_mask;
        end
      end
    end
  end

  // input register
  // hit_loaded selects the table reads, so it is reset at a clock edge only.
  always_ff @(posedge clk) begin
    if (!timed_rst_n) begin
      hit_loaded <= 1'b0;
    end else if (phase == 2'd3) begin
      hit_loaded <= transfer & ~drop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_end <= 1'b0;
    end else begin
      event_end <= transfer & hit_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      sector <= hit_data[23:20];
      wire_index <= hit_data[19:16];
      bin <= hit_data[15:12];
      event_tag <= hit_data[11:1];
      half <= fill_half;
    end
  end

  // left lookup in phase 0, right lookup in phase 2
  assign issue_valid = hit_loaded & ~phase[0];
  assign issue_side = phase[1];

endmodule
