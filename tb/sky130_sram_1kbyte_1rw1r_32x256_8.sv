`timescale 1ns/1ps
module sky130_sram_1kbyte_1rw1r_32x256_8 #(
  parameter int NUM_WMASKS = 4,
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 8,
  parameter int RAM_DEPTH = 1 << ADDR_WIDTH,
  // DELAY, VERBOSE and T_HOLD are unused. They keep the kit's parameter list for a wrapper that sets them.
  parameter int DELAY = 3,
  parameter int VERBOSE = 1,
  parameter int T_HOLD = 1
) (
`ifdef USE_POWER_PINS
  inout                         vccd1,
  inout                         vssd1,
`endif
  input  logic                  clk0,
  input  logic                  csb0,
  input  logic                  web0,
  input  logic [NUM_WMASKS-1:0] wmask0,
  input  logic [ADDR_WIDTH-1:0] addr0,
  input  logic [DATA_WIDTH-1:0] din0,
  output logic [DATA_WIDTH-1:0] dout0,
  input  logic                  clk1,
  input  logic                  csb1,
  input  logic [ADDR_WIDTH-1:0] addr1,
  output logic [DATA_WIDTH-1:0] dout1
);
  import sic_tb_pkg::*;

  logic [DATA_WIDTH-1:0] memory [0:RAM_DEPTH-1];
  logic [ADDR_WIDTH-1:0] read_address;
  logic                  read_cycle;
  logic                  write_cycle;
  int                    id;

  initial begin
    id = register_macro($sformatf("%m"));
    read_cycle = 0;
    write_cycle = 0;
  end

  // PORT 0
  // One process drives dout0 on both edges: unknown from the rising edge of a read, data after the falling edge.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0 === 1'b1) begin
      read_cycle <= 0;
      write_cycle <= 0;
      if (checks_armed && ($isunknown(csb0) || (!csb0 && ($isunknown(web0) || $isunknown(addr0)))))
        fail($sformatf("%m: unknown csb0, web0 or addr0 at a rising edge"));
      if (checks_armed && csb1 !== 1'b1)
        fail($sformatf("%m: csb1 is %b, port 1 should be tied off", csb1));
      if (csb0 === 1'b0 && web0 === 1'b0) begin
        if (wmask0 !== {NUM_WMASKS{1'b1}})
          fail($sformatf("%m: write at address %0d with wmask0 %b", addr0, wmask0));
        sram_access(id, 1, addr0, din0, memory[addr0]);
        for (int lane = 0; lane < NUM_WMASKS; lane++)
          if (wmask0[lane])
            memory[addr0][8 * lane +: 8] <= din0[8 * lane +: 8];
        write_cycle <= 1;
      end else if (csb0 === 1'b0 && web0 === 1'b1) begin
        sram_access(id, 0, addr0, din0, memory[addr0]);
        read_address <= addr0;
        read_cycle <= 1;
        dout0 <= 'x;
      end
    end else if (read_cycle) begin
      dout0 <= memory[read_address];
    end
  end

  // PORT 1
  // Port 1 is tied off in this design, so any access on it is flagged, and one beside a port-0 write above all.
  always @(posedge clk1)
    if (csb1 !== 1'b1 && checks_armed) begin
      if (write_cycle || (csb0 === 1'b0 && web0 === 1'b0))
        fail($sformatf("%m: port-1 read of address %0d in the cycle of a port-0 write", addr1));
      else
        fail($sformatf("%m: port-1 access at address %0d, the port should be tied off", addr1));
      dout1 <= memory[addr1];
    end

endmodule
