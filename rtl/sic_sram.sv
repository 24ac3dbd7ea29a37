// Wrapper of one 256x32 SRAM macro, port 0 only.
module sic_sram (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] unused_rdata1;   // port 1 is tied off

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!cs),
    .web0   (!we),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  (unused_rdata1)
  );

endmodule
