// Release 1.2 and release 1.3 SRAM wrappers side by side on the same inputs.
module sram_miter #(
  parameter int SCAN_MODE = 0,  // 0 held low, 1 held high, 2 free
  parameter bit EXACT = 1,      // 0 lets 1.3 hold a word where 1.2 drives x
  parameter bit KIT_MODEL = 0   // the macro model in use, for the cover goals
) (
  input logic        clk,
  input logic        scan_input,
  input logic        cs,
  input logic        we,
  input logic [7:0]  addr,
  input logic [31:0] wdata
);

  logic        scan_en;
  logic [31:0] rdata_12;
  logic [31:0] rdata_13;

  assign scan_en = SCAN_MODE == 2 ? scan_input : SCAN_MODE == 1;

  sic_sram_12 u_12 (
    .clk   (clk),
    .cs    (cs),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata_12)
  );

  sic_sram_13 u_13 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (cs),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata_13)
  );

  // PROBES
  // The proof script drives these after flattening, from the two macro models and the 1.3 gate.
  (* keep *) logic [31:0] word_12;
  (* keep *) logic [31:0] word_13;
  (* keep *) logic        known_12;
  (* keep *) logic        known_13;
  (* keep *) logic [7:0]  read_address_12;
  (* keep *) logic [7:0]  read_address_13;
  (* keep *) logic        gated_clock;

  // Both macros are probed at one free address, and every property below holds for each value of it.
  (* anyconst *) logic [7:0] address;

  // CLOCK
  // Each step of the proof is one phase of clk, starting low. The inputs may change in either phase.
  (* gclk *) logic step;
  logic started = 0;
  logic clock_before;

  always @(posedge step) begin
    started <= 1;
    clock_before <= clk;
  end

  // START
  // Both macros hold the same word at address, and neither drives a word on dout0 yet.
  always @*
    if (!started) begin
      assume (!clk);
      assume (word_12 == word_13);
    end else begin
      assume (clk != clock_before);
    end

  // PORT
  // A read word is compared where its address is the probed one, so the comparison covers every read.
  always @* begin
    if (EXACT)
      port_known: assert (known_12 == known_13);
    port_held: assert (!known_12 || known_13);
    port_data: assert (!(known_12 && read_address_12 == address) || rdata_12 == rdata_13);
  end

  // STATE
  always @* begin
    state_word: assert (word_12 == word_13);
    state_address: assert (!known_12 || read_address_12 == read_address_13);
  end

  // SHIFT
  // With scan_en held high the macro sees every edge of clk.
  always @*
    if (SCAN_MODE == 1)
      shift_clock: assert (gated_clock == clk);

  // REACH
  // A word read before a cycle with the gate shut is still compared after it. With the kit's model,
  // 1.3 holds a word in a cycle where 1.2 drives x.
  logic gate_shut_since_read = 0;

  always @(posedge step)
    if (!known_12)
      gate_shut_since_read <= 0;
    else if (clk && !gated_clock)
      gate_shut_since_read <= 1;

  always @* begin
    if (!KIT_MODEL)
      read_over_gap: cover (known_12 && read_address_12 == address && gate_shut_since_read && !clk);
    if (KIT_MODEL)
      held_where_unknown: cover (known_13 && !known_12 && !clk);
  end

endmodule
