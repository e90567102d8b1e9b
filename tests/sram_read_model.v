`timescale 1ns / 1ps

// Bench model of the table and bank SRAM for the read-register check. Inputs are taken at
// the rising edge of each port's clock pin, writes and reads happen at the falling edge, and
// read data is unknown from the rising edge on, with no hold time, so a read register clocked
// later than its macro takes an unknown word. +sram_early_invalid_ns=T makes the data unknown
// T ns before the rising edge instead, which every read register must catch.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  parameter real READ_DELAY = 2.0;

  reg [31:0] memory [0:511];
  reg        select0, write0, select1;
  reg [3:0]  mask0;
  reg [8:0]  address0, address1;
  reg [31:0] data0;
  real       early_invalid;
  real       half_period;
  integer    word;

  initial begin
    early_invalid = 0.0;
    half_period = 6.25;
    if ($value$plusargs("sram_early_invalid_ns=%f", early_invalid)) ;
    if ($value$plusargs("period_ns=%f", half_period)) half_period = half_period / 2.0;
    for (word = 0; word < 512; word = word + 1) memory[word] = $random;
    dout0 = 32'bx;
    dout1 = 32'bx;
  end

  // port 0, read and write
  always @(posedge clk0) begin
    select0 = !csb0;
    write0 = !web0;
    mask0 = wmask0;
    address0 = addr0;
    data0 = din0;
    dout0 = 32'bx;
  end

  always @(negedge clk0) begin
    if (select0 && write0) begin
      if (mask0[0]) memory[address0][7:0] = data0[7:0];
      if (mask0[1]) memory[address0][15:8] = data0[15:8];
      if (mask0[2]) memory[address0][23:16] = data0[23:16];
      if (mask0[3]) memory[address0][31:24] = data0[31:24];
    end
    if (select0 && !write0) begin
      dout0 <= #(READ_DELAY) memory[address0];
      if (early_invalid > 0.0) dout0 <= #(half_period - early_invalid) 32'bx;
    end
  end

  // port 1, read only
  always @(posedge clk1) begin
    select1 = !csb1;
    address1 = addr1;
    dout1 = 32'bx;
  end

  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= #(READ_DELAY) memory[address1];
      if (early_invalid > 0.0) dout1 <= #(half_period - early_invalid) 32'bx;
    end
  end

endmodule
