module trk_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        timed_rst_n,
  input  logic        scan_en,
  input  logic        request,
  output logic        acknowledge,
  output logic        command_done,
  input  logic        command_write,
  input  logic [2:0]  command_space,
  input  logic [10:0] command_address,
  input  logic [31:0] command_data,
  output logic [31:0] read_data,
  input  logic        phase_odd,
  input  logic        sweep_busy,
  input  logic        dropped,
  output logic        enable,
  output logic [15:0] sector_mask,
  output logic [6:0]  threshold,
  output logic [7:0]  curvature_slope,
  output logic [7:0]  projection_slope,
  output logic        table_select_low,
  output logic        table_select_high,
  output logic        table_write,
  output logic [8:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic [31:0] table_read_low,
  input  logic [31:0] table_read_high
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_LOAD = 3'd1;
  localparam logic [2:0] STATE_ACCESS = 3'd2;
  localparam logic [2:0] STATE_LAND = 3'd3;
  localparam logic [2:0] STATE_CAPTURE = 3'd4;
  localparam logic [2:0] STATE_HOLD = 3'd5;
  localparam logic [2:0] STATE_RESUME = 3'd6;

  logic [2:0]  state;
  logic        request_sync;
  logic        load_edge;
  logic        register_write;
  logic        capture_read;
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic        port_clk;
  logic        threshold_clk;
  logic        curvature_clk;
  logic        projection_clk;
  logic        read_clk;
  logic [31:0] masked_hits;
  logic [31:0] masked_hits_next;
  logic        count_clear;

  // The request synchronizer has no reset, so that it shows the ring's request in the
  // first cycle after a core reset.
  trk_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // command sequence
  // Table port 0 is driven only in odd phases, when port 1 is idle, so the port registers
  // load at the end of an even phase.
  assign load_edge = (state == STATE_LOAD) & ~phase_odd;
  assign register_write = load_edge & command_write & (command_space == 3'd2);
  assign capture_read = (state == STATE_CAPTURE) & ~command_write;

  // These registers drive the table pins or decide what drives them, so they are reset
  // at a clock edge only.
  always_ff @(posedge clk) begin
    if (!timed_rst_n) begin
      state <= STATE_RESUME;
      acknowledge <= 1'b0;
      table_select_low <= 1'b0;
      table_select_high <= 1'b0;
    end else begin
      table_select_low <= load_edge & (command_space == 3'd0);
      table_select_high <= load_edge & (command_space == 3'd1);
      case (state)
        STATE_RESUME: begin
          // a request still high from before the reset is acknowledged, not executed
          if (request_sync) begin
            state <= STATE_HOLD;
            acknowledge <= 1'b1;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (request_sync) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (!phase_odd) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          state <= STATE_LAND;
        end
        STATE_LAND: begin
          state <= STATE_CAPTURE;
        end
        STATE_CAPTURE: begin
          state <= STATE_HOLD;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_CAPTURE) begin
      command_done <= 1'b1;
    end else if (state == STATE_RESUME) begin
      command_done <= 1'b0;
    end
  end

  // table port registers
  trk_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load_edge),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    table_write <= command_write;
    table_address <= command_address[8:0];
    table_write_data <= command_data;
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (register_write & (command_address == 11'd0)) begin
      enable <= command_data[0];
    end
  end

  trk_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (register_write & (command_address == 11'd1)),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 7'd0;
    end else begin
      threshold <= command_data[6:0];
    end
  end

  trk_clock_gate u_curvature_gate (
    .clk         (clk),
    .enable      (register_write & (command_address == 11'd2)),
    .test_enable (scan_en),
    .gated_clk   (curvature_clk)
  );

  always_ff @(posedge curvature_clk or negedge rst_n) begin
    if (!rst_n) begin
      curvature_slope <= 8'd0;
    end else begin
      curvature_slope <= command_data[7:0];
    end
  end

  trk_clock_gate u_projection_gate (
    .clk         (clk),
    .enable      (register_write & (command_address == 11'd3)),
    .test_enable (scan_en),
    .gated_clk   (projection_clk)
  );

  always_ff @(posedge projection_clk or negedge rst_n) begin
    if (!rst_n) begin
      projection_slope <= 8'd0;
    end else begin
      projection_slope <= command_data[7:0];
    end
  end

  // sector mask, applied by the input unit from the next event's first hit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_mask <= 16'd0;
    end else if (register_write & (command_address == 11'd5)) begin
      sector_mask <= command_data[15:0];
    end
  end

  // masked-hit count
  // It counts the hits that the mask dropped and holds at 2^32 - 1. A write of any value to
  // address 6 clears it; a hit counted at the edge of the clear is counted after it, so
  // that the count is then 1.
  // The increment is a prefix adder, since a ripple carry over 32 bits takes 14 ns at ss.
  assign count_clear = register_write & (command_address == 11'd6);

  trk_prefix_adder #(.WIDTH(32)) u_count_add (
    .a   (masked_hits),
    .b   (32'd1),
    .sum (masked_hits_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      masked_hits <= 32'd0;
    end else if (count_clear) begin
      masked_hits <= {31'd0, dropped};
    end else if (dropped & ~&masked_hits) begin
      masked_hits <= masked_hits_next;
    end
  end

  // read word
  always_comb begin
    case (command_address)
      11'd0: register_value = {31'd0, enable};
      11'd1: register_value = {25'd0, threshold};
      11'd2: register_value = {24'd0, curvature_slope};
      11'd3: register_value = {24'd0, projection_slope};
      11'd4: register_value = {30'd0, enable, sweep_busy};
      11'd5: register_value = {16'd0, sector_mask};
      11'd6: register_value = masked_hits;
      default: register_value = 32'd0;
    endcase
  end

  always_comb begin
    case (command_space)
      3'd0: read_value = table_read_low;
      3'd1: read_value = table_read_high;
      3'd2: read_value = register_value;
      default: read_value = 32'd0;
    endcase
  end

  trk_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
