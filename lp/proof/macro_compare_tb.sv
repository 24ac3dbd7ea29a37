// Random comparison of the proof's macro models with the testbench's model and the kit's model.
`timescale 1ns/1ps
module macro_compare_tb;

  logic        clk = 0;
  logic        cs = 0;
  logic        we = 0;
  logic [7:0]  addr = 0;
  logic [31:0] wdata = 0;
  logic        enable_latch = 0;
  logic        gated_clock;
  int          errors = 0;
  int          known_checks = 0;
  int          unknown_checks = 0;

  always #6.41 clk = !clk;

  // CLOCK GATE
  always_latch
    if (!clk)
      enable_latch <= cs;

  assign gated_clock = clk && enable_latch;

  // MODELS
  // Each model runs once on the free clock and once on the gated clock of release 1.3.
  logic [31:0] bench_free;
  logic [31:0] bench_gated;
  logic [31:0] kit_free;
  logic [31:0] kit_gated;
  logic [31:0] proof_bench_free;
  logic [31:0] proof_bench_gated;
  logic [31:0] proof_kit_free;
  logic [31:0] proof_kit_gated;
  logic [31:0] unused [8];

  bench_model u_chan_b0 (.clk0(clk), .csb0(!cs), .web0(!we), .wmask0(4'hF), .addr0(addr), .din0(wdata), .dout0(bench_free),
    .clk1(1'b0), .csb1(1'b1), .addr1(8'h00), .dout1(unused[0]));
  bench_model u_chan_b1 (.clk0(gated_clock), .csb0(!cs), .web0(!we), .wmask0(4'hF), .addr0(addr), .din0(wdata), .dout0(bench_gated),
    .clk1(1'b0), .csb1(1'b1), .addr1(8'h00), .dout1(unused[1]));
  kit_model #(.VERBOSE(0)) u_kit_free (.clk0(clk), .csb0(!cs), .web0(!we), .wmask0(4'hF), .addr0(addr), .din0(wdata), .dout0(kit_free),
    .clk1(1'b0), .csb1(1'b1), .addr1(8'h00), .dout1(unused[2]));
  kit_model #(.VERBOSE(0)) u_kit_gated (.clk0(gated_clock), .csb0(!cs), .web0(!we), .wmask0(4'hF), .addr0(addr), .din0(wdata), .dout0(kit_gated),
    .clk1(1'b0), .csb1(1'b1), .addr1(8'h00), .dout1(unused[3]));
  proof_bench_model u_proof_bench_free (.clk0(clk), .csb0(!cs), .web0(!we), .wmask0(4'hF), .addr0(addr), .din0(wdata), .dout0(proof_bench_free),
    .clk1(1'b0), .csb1(1'b1), .addr1(8'h00), .dout1(unused[4]));
  proof_bench_model u_proof_bench_gated (.clk0(gated_clock), .csb0(!cs), .web0(!we), .wmask0(4'hF), .addr0(addr), .din0(wdata), .dout0(proof_bench_gated),
    .clk1(1'b0), .csb1(1'b1), .addr1(8'h00), .dout1(unused[5]));
  proof_kit_model u_proof_kit_free (.clk0(clk), .csb0(!cs), .web0(!we), .wmask0(4'hF), .addr0(addr), .din0(wdata), .dout0(proof_kit_free),
    .clk1(1'b0), .csb1(1'b1), .addr1(8'h00), .dout1(unused[6]));
  proof_kit_model u_proof_kit_gated (.clk0(gated_clock), .csb0(!cs), .web0(!we), .wmask0(4'hF), .addr0(addr), .din0(wdata), .dout0(proof_kit_gated),
    .clk1(1'b0), .csb1(1'b1), .addr1(8'h00), .dout1(unused[7]));

  // CHECK
  // A proof model's word must equal the reference where it is known, and the reference must be all x
  // where it is not.
  task automatic check(string name, logic [31:0] reference, logic [31:0] model, logic known);
    if (known) begin
      known_checks++;
      if (reference !== model) begin
        errors++;
        if (errors <= 5)
          $display("MODEL COMPARE FAIL at %0t: %s, known word %h, reference %h", $time, name, model, reference);
      end
    end else begin
      unknown_checks++;
      if (reference !== 'x) begin
        errors++;
        if (errors <= 5)
          $display("MODEL COMPARE FAIL at %0t: %s, unknown word, reference %h", $time, name, reference);
      end
    end
  endtask

  // The kit's model drives x 1 ns after a rising edge and data 3 ns after a falling edge, so each phase
  // is sampled 5 ns after its edge.
  always @(clk) begin
    #5;
`ifdef FAULT
    check("kit free", kit_free, proof_bench_free, u_proof_bench_free.dout0_known);
`else
    check("kit free", kit_free, proof_kit_free, u_proof_kit_free.dout0_known);
`endif
    check("kit gated", kit_gated, proof_kit_gated, u_proof_kit_gated.dout0_known);
    check("bench free", bench_free, proof_bench_free, u_proof_bench_free.dout0_known);
    check("bench gated", bench_gated, proof_bench_gated, u_proof_bench_gated.dout0_known);
  end

  // STIMULUS
  // Eight addresses, so that reads find written words. The inputs change 2 ns after each rising edge.
  initial begin
    repeat (20000) begin
      @(posedge clk);
      #2;
      cs = $urandom_range(0, 2) == 0;
      we = $urandom_range(0, 1);
      addr = $urandom_range(0, 7);
      wdata = $urandom;
    end
    $display("%0d known and %0d unknown words compared, %0d errors", known_checks, unknown_checks, errors);
    if (errors != 0)
      $error("MODEL COMPARE FAIL");
    else
      $display("MODEL COMPARE PASS");
    $finish;
  end

endmodule
