// 256x32 SRAM macro for the wrapper proof, with the port-0 behaviour of the kit's Verilog model.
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
  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [7:0]  addr0_reg;
  logic [31:0] din0_reg;

  // PROBES
  // The proof script connects these after flattening. dout0_known is low wherever the kit's model
  // drives x on dout0, and dout0_address is the address of the word that dout0 holds.
  (* keep *) logic [7:0]  probe_address;
  (* keep *) logic [31:0] probe_word;
  (* keep *) logic        dout0_known;
  (* keep *) logic [7:0]  dout0_address;

  // dout0 is x while the two marks differ. An edge that drives x sets rise_mark apart from fall_mark,
  // and the falling edge that loads a word brings fall_mark level again. Each mark has one process,
  // because a register written on both edges has no synthesizable form.
  logic rise_mark;
  logic fall_mark;

  // The kit's registers start as x, which its falling-edge tests read as no access.
  initial begin
    csb0_reg = 1;
    rise_mark = 1;
    fall_mark = 0;
  end

  // RISING EDGE
  // The kit's model registers every input and sets dout0 to x shortly after every edge, selected or
  // not. A flip-flop that samples dout0 on the same edge still sees the old word.
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    rise_mark <= !fall_mark;
  end

  // FALLING EDGE
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int lane = 0; lane < 4; lane++)
        if (wmask0_reg[lane])
          memory[addr0_reg][8 * lane +: 8] <= din0_reg[8 * lane +: 8];
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= memory[addr0_reg];
      dout0_address <= addr0_reg;
      fall_mark <= rise_mark;
    end
  end

  assign dout0_known = rise_mark == fall_mark;
  assign probe_word = memory[probe_address];

  // Port 1 is tied off in the wrapper.
  assign dout1 = '0;

endmodule
