`timescale 1ns/1ps
// Shifts one pseudo-random pattern through the eight scan chains of the cell netlist.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 32;        // extra shift cycles beyond twice the longest chain

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic         chip_ready, tap_ready, sym_valid, sym_last;
  logic [15:0]  sym_i, sym_q;
  logic [3:0]   sym_code;
  logic [4:0]   sym_index;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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
    .sym_ready   (1'b0),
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT CLOCK
  // 20 MHz on core_clk, rising 25 ns into each cycle. apb_clk stays low, since the mux takes core_clk.
  always #25 core_clk = ~core_clk;

  // PATTERN, SHIFT AND COMPARE
  int length [CHAINS];
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] observed [];
  logic [31:0] lfsr = 32'hACE1_2468;

  function automatic int mismatches(int chain, int delay, int cycles);
    int count;
    count = 0;
    for (int cycle = delay - 1; cycle < cycles; cycle++)
      if (observed[cycle][chain] !== pattern[cycle - delay + 1][chain]) count++;
    return count;
  endfunction

  initial begin
    int longest = 0;
    int cycles;
    int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("chain %0d: no length given (+length%0d=N)", chain, chain);
        $display("SCAN FAIL");
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end

    cycles = 2 * longest + MARGIN;
    pattern = new[cycles];
    observed = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[cycle][chain] = lfsr[0];
      end
    end

    // Inputs change 5 ns into the low phase and outputs are sampled 20 ns after the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5 scan_in = pattern[cycle];
      #40 observed[cycle] = scan_out;
      #5;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      wrong = mismatches(chain, length[chain], cycles);
      unknown = 0;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++)
        if ($isunknown(observed[cycle][chain])) unknown++;
      if (wrong == 0 && unknown == 0) begin
        $display("chain %0d: %0d flops, %0d bits compared, PASS", chain, length[chain], cycles - length[chain] + 1);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, %0d unknown, FAIL",
                 chain, length[chain], wrong, cycles - length[chain] + 1, unknown);
        for (int delay = 1; delay <= cycles - MARGIN; delay++)
          if (mismatches(chain, delay, cycles) == 0)
            $display("chain %0d: the pattern comes back after %0d shifts", chain, delay);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1);
    end
  end

endmodule
