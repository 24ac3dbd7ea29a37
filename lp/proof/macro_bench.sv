// 256x32 SRAM macro for the wrapper proof, with the port-0 behaviour of the testbench's model.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:255];
  logic [7:0]  read_address;
  logic        read_cycle;

  // PROBES
  // The proof script connects these after flattening. dout0_known is low wherever the testbench's
  // model drives x on dout0, and dout0_address is the address of the word that dout0 holds.
  (* keep *) logic [7:0]  probe_address;
  (* keep *) logic [31:0] probe_word;
  (* keep *) logic        dout0_known;
  (* keep *) logic [7:0]  dout0_address;

  // dout0 is x while the two marks differ. An edge that drives x sets rise_mark apart from fall_mark,
  // and the falling edge that loads a word brings fall_mark level again. Each mark has one process,
  // because a register written on both edges has no synthesizable form.
  logic rise_mark;
  logic fall_mark;

  initial begin
    read_cycle = 0;
    rise_mark = 1;
    fall_mark = 0;
  end

  // RISING EDGE
  // An unselected edge leaves dout0 as it was.
  always @(posedge clk0) begin
    read_cycle <= 0;
    if (!csb0 && !web0) begin
      for (int lane = 0; lane < 4; lane++)
        if (wmask0[lane])
          memory[addr0][8 * lane +: 8] <= din0[8 * lane +: 8];
    end else if (!csb0 && web0) begin
      read_address <= addr0;
      read_cycle <= 1;
      rise_mark <= !fall_mark;
    end
  end

  // FALLING EDGE
  always @(negedge clk0)
    if (read_cycle) begin
      dout0 <= memory[read_address];
      dout0_address <= read_address;
      fall_mark <= rise_mark;
    end

  assign dout0_known = rise_mark == fall_mark;
  assign probe_word = memory[probe_address];

  // Port 1 is tied off in the wrapper.
  assign dout1 = '0;

endmodule
