`timescale 1ns/1ps
// Four-state reset of the RTL top from an unknown start, with idle inputs.
module reset_xcheck_tb;

  localparam real CORE_PERIOD = 12.82;
  localparam real APB_PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 20;

  // PORTS
  // Both resets start unknown, as every flop does.
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         chip_ready, tap_ready, sym_valid, sym_last;
  logic [15:0]  sym_i, sym_q;
  logic [3:0]   sym_code;
  logic [4:0]   sym_index;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic [7:0]   scan_out;

  prattle_sic dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .chip_valid  (1'b0),
    .chip_ready  (chip_ready),
    .chip_data   (128'd0),
    .chip_last   (1'b0),
    .tap_valid   (1'b0),
    .tap_ready   (tap_ready),
    .tap_data    (24'd0),
    .tap_last    (1'b0),
    .sym_valid   (sym_valid),
    .sym_ready   (1'b1),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .sym_code    (sym_code),
    .sym_index   (sym_index),
    .sym_last    (sym_last),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // RESET SEQUENCE
  // Each reset is released on a falling edge of its own clock, after RESET_CYCLES rising edges.
  bit armed = 1'b0;
  bit done = 1'b0;

  initial begin
    #3;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #1 armed = 1'b1;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk) apb_rst_n = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(posedge apb_clk);
    #1 done = 1'b1;
  end

  // OUTPUT CHECKS
  // Sampled every nanosecond from 1 ns after reset assertion, which lands between the clock edges.
  int unknown [5];
  int busy_in_reset = 0;
  int samples = 0;
  string names [5] = '{"chip_ready", "tap_ready", "sym_valid", "apb_pready", "apb_pslverr"};

  initial begin
    logic [4:0] controls;
    $timeformat(-9, 2, " ns", 0);
    wait (armed);
    while (!done) begin
      controls = {apb_pslverr, apb_pready, sym_valid, tap_ready, chip_ready};
      samples++;
      for (int index = 0; index < 5; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0)
            $display("%t: %s is %b", $realtime, names[index], controls[index]);
          unknown[index]++;
        end
      end
      if (core_rst_n === 1'b0 && (sym_valid !== 1'b0 || chip_ready !== 1'b0)) begin
        if (busy_in_reset == 0)
          $display("%t: sym_valid %b, chip_ready %b while core_rst_n is low", $realtime, sym_valid, chip_ready);
        busy_in_reset++;
      end
      #1;
    end

    for (int index = 0; index < 5; index++)
      $display("%s unknown in %0d of %0d samples", names[index], unknown[index], samples);
    $display("sym_valid or chip_ready high in reset in %0d samples", busy_in_reset);
    if (samples > 0 && busy_in_reset == 0 && unknown.sum() == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL");
      $fatal(1, "control outputs unknown or active in reset");
    end
  end

endmodule
