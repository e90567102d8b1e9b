module trk_peak_queue #(
  parameter int WIDTH = 79
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_first,
  input  logic [WIDTH-1:0] first_data,
  input  logic             write_second,
  input  logic [WIDTH-1:0] second_data,
  input  logic [1:0]       pop,
  output logic [4:0]       fill,
  output logic [WIDTH-1:0] head_data,
  output logic             next_found
);

  // two events of 8 peaks and an end marker each
  localparam int DEPTH = 18;

  logic [4:0]       write_index;
  logic [4:0]       second_index;
  logic [4:0]       read_index;
  logic [WIDTH-1:0] stored [DEPTH];

  function automatic logic [4:0] advance(input logic [4:0] index, input logic [1:0] amount);
    logic [5:0] sum;
    sum = {1'b0, index} + {4'b0, amount};
    if (sum >= 6'(DEPTH)) begin
      sum = sum - 6'(DEPTH);
    end
    return sum[4:0];
  endfunction

  assign second_index = advance(write_index, 2'd1);

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             take_first;
    logic             take_second;
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    assign take_first = write_first & (write_index == 5'(e));
    assign take_second = write_second & (second_index == 5'(e));

    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_first | take_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= take_second ? second_data : first_data;
    end

    assign stored[e] = word;
  end

  // next_found decodes read_index itself, with the entry after each index fixed, to keep the
  // increment out of the fit's pop
  always_comb begin
    head_data = '0;
    next_found = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_index == 5'(e)) begin
        head_data = stored[e];
      end
    end
    for (int r = 0; r < 32; r++) begin
      if (read_index == 5'(r)) begin
        next_found = stored[advance(5'(r), 2'd1)][WIDTH-1];
      end
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
    end else begin
      write_index <= advance(write_index, {1'b0, write_first} + {1'b0, write_second});
      read_index <= advance(read_index, pop);
      fill <= fill + {4'b0, write_first} + {4'b0, write_second} - {3'b0, pop};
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
      assert (write_first | ~write_second);
      assert ({3'b0, pop} <= fill);
      assert (fill + {4'b0, write_first} + {4'b0, write_second} <= 5'(DEPTH) + {3'b0, pop});
    end
  end

endmodule
