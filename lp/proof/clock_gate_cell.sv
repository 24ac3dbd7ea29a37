// Scan clock gate cell sky130_fd_sc_hd__sdlclkp_1 as its Liberty state table describes it.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch <= GATE || SCE;

  assign GCLK = CLK && enable_latch;

endmodule
