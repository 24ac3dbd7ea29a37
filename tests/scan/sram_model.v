`timescale 1ns/1ps
// Behavioural model of the 256x32 SRAM macro, both ports.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] memory [0:255];
  integer lane;

  // PORT 0
  always @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (lane = 0; lane < 4; lane = lane + 1)
        if (wmask0[lane]) memory[addr0][lane*8 +: 8] <= din0[lane*8 +: 8];
    end
  end

  // The macro gives read data after the falling edge.
  reg [7:0] read_address0;
  reg       read0;
  always @(posedge clk0) begin
    read0 <= !csb0 && web0;
    read_address0 <= addr0;
  end
  always @(negedge clk0) if (read0) dout0 <= memory[read_address0];

  // PORT 1
  reg [7:0] read_address1;
  reg       read1;
  always @(posedge clk1) begin
    read1 <= !csb1;
    read_address1 <= addr1;
  end
  always @(negedge clk1) if (read1) dout1 <= memory[read_address1];

endmodule
