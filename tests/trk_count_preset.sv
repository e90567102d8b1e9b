// With +count_preset=HEX every write to masked_hits loads that value in place of the clear, so that
// a bench run can take the count to its ceiling. The sign-off bench may not reach into the design,
// so this module is bound into trk_config by an own simulation only.
module trk_count_preset (
  input logic clk,
  input logic count_clear
);

  bit [31:0] preset;

  initial begin
    if ($value$plusargs("count_preset=%h", preset)) begin
      forever begin
        @(posedge clk iff count_clear);
        #1;
        force trk_config.masked_hits = preset;
        #1;
        release trk_config.masked_hits;
      end
    end
  end

endmodule

bind trk_config trk_count_preset u_count_preset (
  .clk         (clk),
  .count_clear (count_clear)
);
