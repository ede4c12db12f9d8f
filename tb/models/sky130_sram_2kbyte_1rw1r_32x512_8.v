// Simulation model of the sky130_sram_2kbyte_1rw1r_32x512_8 macro
// (512 words of 32 bits, port 0 read and write, port 1 read only), with the
// ports and read and write timing of the PDK's own model of that macro.

`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  parameter DELAY = 3;
  parameter T_HOLD = 1;

  reg [31:0] mem [0:511];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [8:0]  address1;

  // Register port 0 at the rising edge
  always @(posedge clk0) begin
    select0 = !csb0;
    write0 = !web0;
    mask0 = wmask0;
    address0 = addr0;
    data0 = din0;
    #(T_HOLD) dout0 = 32'bx;
  end

  // Register port 1 at the rising edge
  always @(posedge clk1) begin
    select1 = !csb1;
    address1 = addr1;
    #(T_HOLD) dout1 = 32'bx;
  end

  // Write port 0 at the falling edge, byte by byte
  always @(negedge clk0) begin
    if (select0 && write0) begin
      if (mask0[0])
        mem[address0][7:0] = data0[7:0];
      if (mask0[1])
        mem[address0][15:8] = data0[15:8];
      if (mask0[2])
        mem[address0][23:16] = data0[23:16];
      if (mask0[3])
        mem[address0][31:24] = data0[31:24];
    end
  end

  // Read port 0 at the falling edge
  always @(negedge clk0) begin
    if (select0 && !write0)
      dout0 <= #(DELAY) mem[address0];
  end

  // Read port 1 at the falling edge. A read of the word that port 0 writes
  // in the same cycle returns unknown data, because the macro does not
  // define which of the two comes first.
  always @(negedge clk1) begin
    if (select1 && select0 && write0 && address1 == address0)
      dout1 <= #(DELAY) 32'bx;
    else if (select1)
      dout1 <= #(DELAY) mem[address1];
  end

endmodule
