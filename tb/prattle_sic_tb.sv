`timescale 1ns/1ps
module prattle_sic_tb;
  import sic_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CODE_EN = 12'h008;
  localparam logic [11:0] REG_CODE_MAP0 = 12'h00C;
  localparam logic [11:0] REG_CODE_MAP1 = 12'h010;
  localparam logic [11:0] REG_SCRAMBLE = 12'h014;
  localparam logic [11:0] REG_SHIFTS = 12'h018;
  localparam logic [11:0] REG_COMMIT = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_STATE = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h5349_4301;
  localparam logic [31:0] SHIFTS_RESET = 32'h0008_0505;

  // STREAM MODES
  localparam int NORMAL = 0;
  localparam int EARLY = 1;
  localparam int LATE = 2;
  localparam int MISSING = 3;

  localparam logic [41:0] ERROR_BEAT = {1'b1, 4'd0, 5'd30, 16'd0, 16'd0};
  localparam logic [41:0] EMPTY_BEAT = {1'b1, 4'd0, 5'd31, 16'd0, 16'd0};

  // CLOCKS AND RESETS
  real  core_period = 12.82;
  real  drive_delay = 3.2;
  real  apb_start = 0.0;
  bit   apb_jitter = 0;
  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n;
  logic apb_rst_n;

  // DUT PORTS
  logic         chip_valid = 0;
  logic         chip_ready;
  logic [127:0] chip_data = '0;
  logic         chip_last = 0;
  logic         tap_valid = 0;
  logic         tap_ready;
  logic [23:0]  tap_data = '0;
  logic         tap_last = 0;
  logic         sym_valid;
  logic         sym_ready = 0;
  logic [15:0]  sym_i;
  logic [15:0]  sym_q;
  logic [3:0]   sym_code;
  logic [4:0]   sym_index;
  logic         sym_last;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  prattle_sic dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .chip_valid  (chip_valid),
    .chip_ready  (chip_ready),
    .chip_data   (chip_data),
    .chip_last   (chip_last),
    .tap_valid   (tap_valid),
    .tap_ready   (tap_ready),
    .tap_data    (tap_data),
    .tap_last    (tap_last),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .sym_code    (sym_code),
    .sym_index   (sym_index),
    .sym_last    (sym_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN OPTIONS
  string  test = "";
  int     seed = 1;
  longint edge_limit = 200000;
  int     ready_percent = 100;
  int     stall_per_mille = 0;
  int     stall_shortest = 0;
  int     stall_longest = 0;
  int     bubble_percent = 0;
  bit     aligned = 0;

  // SCOREBOARD
  typedef struct {
    logic [41:0] beat;
    int          field;
    int          pass;
    int          symbol;
  } expect_t;

  expect_t expected [$];
  longint  beats_moved = 0;
  int      decision_max = -1;
  int      decision_count = 0;
  int      field_cycles_max = -1;
  longint  last_progress = 0;

  // STREAM MONITOR STATE
  bit     previous_valid = 0;
  bit     previous_ready = 0;
  logic [41:0] previous_beat = '0;
  bit     reset_since_sample = 0;
  int     ready_run = 0;
  int     chip_beat = 0;
  bit     field_loading = 0;
  bit     field_hint_symbols = 0;   // set by the chip driver before a field with soft symbols
  bit     field_symbols = 0;
  bit     waiting_first_beat = 0;
  longint field_start_edge = -1;
  int     fields_started = 0;
  int     tap_word = 0;
  int     sets_started = 0;
  bit     shadow_set_valid = 0;
  int     shadow_fields_of_set = 0;
  int     status_fields = 0;
  int     status_field_errors = 0;
  int     status_tap_errors = 0;
  bit     chip_offered = 0;
  bit     tap_offered = 0;
  logic [152:0] chip_offer = '0;
  logic [24:0]  tap_offer = '0;

  // TRAFFIC CONTROL
  bit traffic_abort = 0;
  bit hold_first_beat = 0;   // a set's first field pauses after beat 0 until the next set is committed
  int committed_set = -1;        // set whose configuration the APB side holds, -1 for reset values

  // SLOT PLAN
  localparam int MAX_SLOTS = 48;
  int plan_slots = 0;
  int plan_set [0:MAX_SLOTS-1];
  int plan_tap_mode [0:MAX_SLOTS-1];
  int plan_field_mode [0:MAX_SLOTS-1][0:1];
  bit plan_commit [0:MAX_SLOTS-1];
  bit plan_empty [0:MAX_SLOTS-1];
  int plan_apb_reset [0:MAX_SLOTS-1];      // 1 during the second field before the slot, 2 inside the commit
  int plan_extra_commits [0:MAX_SLOTS-1];
  bit slot_committed [0:MAX_SLOTS-1];
  bit slot_started [0:MAX_SLOTS-1];
  bit slot_second_started [0:MAX_SLOTS-1];
  bit slot_sent [0:MAX_SLOTS-1];
  int boundary_open = 0;
  bit plan_done = 0;

  // CLOCK GENERATION
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // The APB clock is 40 ns from an odd start offset. In some runs every rising edge is moved off that grid by up to
  // 1.5 ns, so the phase to core_clk wanders while the mean period stays exactly 40 ns.
  task automatic run_apb_clock();
    real shift;
    real next_shift;
    real period;
    shift = 0.0;
    #(apb_start);
    forever begin
      next_shift = apb_jitter ? real'(random_range(-1500, 1500)) / 1000.0 : 0.0;
      period = 40.0 + next_shift - shift;
      shift = next_shift;
      apb_clk = 1;
      #(period / 2.0);
      apb_clk = 0;
      #(period / 2.0);
    end
  endtask

  always @(negedge core_clk)
    edge_count++;

  // SINK
  task automatic run_sink();
    int stall_left = 0;
    forever begin
      @(posedge core_clk);
      #(drive_delay);
      if (stall_left > 0) begin
        stall_left--;
        sym_ready = 0;
      end else if (stall_per_mille > 0 && random_range(1, 1000) <= stall_per_mille) begin
        stall_left = random_range(stall_shortest, stall_longest);
        sym_ready = 0;
      end else begin
        sym_ready = (random_range(1, 100) <= ready_percent);
      end
    end
  endtask

  // WATCHDOG
  function automatic void print_state();
    $display("state: %0d sets and %0d fields started, tap word %0d, chip beat %0d, set valid %b with %0d fields,",
             sets_started, fields_started, tap_word, chip_beat, shadow_set_valid, shadow_fields_of_set);
    $display("       chip valid %b ready %b, tap valid %b ready %b, sym valid %b ready %b, %0d beats moved, %0d expected",
             chip_valid, chip_ready, tap_valid, tap_ready, sym_valid, sym_ready, beats_moved, expected.size());
    $display("       macros: %0d residual reads, %0d write-backs, %0d load writes, %0d channel writes, %0d channel reads",
             residual_reads, rmw_count, load_writes, channel_writes, channel_reads);
    $display("       last channel read at edge %0d, last residual access at edge %0d, field started at edge %0d",
             last_channel_read, last_residual_access, field_start_edge);
    $display("       worst read-modify-write %0d edges, worst decision %0d edges over %0d symbols, worst field %0d cycles",
             rmw_max, decision_max, decision_count, field_cycles_max);
  endfunction

  task automatic run_watchdog();
    forever begin
      @(posedge core_clk);
      if (edge_count > edge_limit) begin
        fail($sformatf("watchdog: run %s passed %0d edges, %0d beats still expected", test, edge_limit, expected.size()));
        print_state();
        $display("BENCH FAIL");
        $finish;
      end
      if (edge_count - last_progress > 30000) begin
        fail($sformatf("watchdog: run %s made no progress for 30000 edges, %0d beats still expected", test, expected.size()));
        print_state();
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  function automatic string beat_text(logic [41:0] beat);
    return $sformatf("last %b code %0d index %0d i %0d q %0d", beat[41], beat[40:37], beat[36:32],
                     $signed(beat[31:16]), $signed(beat[15:0]));
  endfunction

  function automatic void shadow_reset();
    chip_beat = 0;
    field_loading = 0;
    waiting_first_beat = 0;
    tap_word = 0;
    shadow_set_valid = 0;
    shadow_fields_of_set = 0;
    field_start_edge = -1;
    status_fields = 0;
    status_field_errors = 0;
    status_tap_errors = 0;
  endfunction

  // PORT MONITOR
  // Macro pins are judged only after the reset has reached every flop, which a start from a random
  // state takes up to one clock edge.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0)
      reset_acted = 1;
  end

  always @(posedge core_clk) begin
    logic [41:0] beat;
    bit          new_beat;
    beat = {sym_last, sym_code, sym_index, sym_i, sym_q};

    // reset and unknown values
    if (checks_armed) begin
      if ($isunknown(sym_valid) || $isunknown(chip_ready) || $isunknown(tap_ready))
        fail($sformatf("unknown output: sym_valid %b chip_ready %b tap_ready %b", sym_valid, chip_ready, tap_ready));
      if (sym_valid === 1'b1 && $isunknown(beat))
        fail($sformatf("sym_valid with an unknown beat %h", beat));
    end
    if (core_rst_n !== 1'b1) begin
      if (edge_count >= 1 && (chip_ready !== 1'b0 || tap_ready !== 1'b0 || sym_valid !== 1'b0))
        fail($sformatf("core in reset with chip_ready %b tap_ready %b sym_valid %b", chip_ready, tap_ready, sym_valid));
      reset_since_sample = 1;
      previous_valid = 0;
      previous_ready = 0;
      ready_run = 0;
    end else if (checks_armed) begin

      // source protocol of the bench itself
      if (!reset_since_sample && chip_offered && (chip_valid !== 1'b1 || {chip_data, chip_last} !== chip_offer))
        fail("bench chip source withdrew or changed a beat before it moved");
      if (!reset_since_sample && tap_offered && (tap_valid !== 1'b1 || {tap_data, tap_last} !== tap_offer))
        fail("bench tap source withdrew or changed a word before it moved");

      // ready rules
      if (chip_ready === 1'b1 && !field_loading && (!shadow_set_valid || shadow_fields_of_set >= 2))
        fail($sformatf("chip_ready high with %s", shadow_set_valid ? "a set that has served two fields" : "no valid tap set"));
      if (chip_ready === 1'b1 && waiting_first_beat)
        fail("chip_ready high while the previous field is still detected");
      if (tap_ready === 1'b1 && tap_word == 0 && (field_loading || waiting_first_beat))
        fail("tap_ready high while a field is loaded or detected");
      if (tap_ready === 1'b1 && tap_word == 0 && shadow_set_valid && shadow_fields_of_set < 2)
        fail($sformatf("tap_ready high while the valid set has served %0d fields", shadow_fields_of_set));

      // tap handshake
      if (tap_valid && tap_ready) begin
        last_progress = edge_count;
        if (tap_word == 0) begin
          sets_started++;
          shadow_set_valid = 0;
          shadow_fields_of_set = 0;
        end
        tap_expect[tap_word % TAPS] = tap_data;
        tap_expect_valid[tap_word % TAPS] = 1;
        if (tap_last) begin
          if (tap_word == TAPS - 1)
            shadow_set_valid = 1;
          else
            status_tap_errors++;
          tap_word = 0;
        end else begin
          tap_word++;
        end
      end

      // chip handshake
      if (chip_valid && chip_ready) begin
        last_progress = edge_count;
        if (chip_beat == 0) begin
          if (!shadow_set_valid || shadow_fields_of_set >= 2)
            fail("field started without a valid tap set that has served fewer than two fields");
          shadow_fields_of_set++;
          fields_started++;
          field_loading = 1;
          field_symbols = field_hint_symbols;
          if (field_start_edge >= 0 && int'(edge_count - field_start_edge) > field_cycles_max)
            field_cycles_max = int'(edge_count - field_start_edge);
          field_start_edge = edge_count;
        end
        if (chip_beat < CHIPS) begin
          load_expect[chip_beat] = chip_data;
          load_expect_valid[chip_beat] = 1;
        end
        if (chip_last) begin
          status_fields++;
          if (chip_beat != CHIPS - 1)
            status_field_errors++;
          else if (field_symbols)
            waiting_first_beat = 1;
          field_loading = 0;
          chip_beat = 0;
        end else begin
          chip_beat++;
        end
      end

      // output beats
      if (!reset_since_sample && previous_valid && !previous_ready && (sym_valid !== 1'b1 || beat !== previous_beat))
        fail($sformatf("beat withdrawn or changed before it moved: %s then valid %b, %s",
                       beat_text(previous_beat), sym_valid, beat_text(beat)));
      new_beat = sym_valid && (!previous_valid || previous_ready || reset_since_sample);
      if (new_beat) begin
        waiting_first_beat = 0;
        if (expected.size() > 0 && expected[0].pass >= 0 && beat === expected[0].beat && ready_run >= 9) begin
          longint read_edge;
          int latency;
          read_edge = chip_read_edge(16 * expected[0].symbol + 30);
          latency = int'(edge_count - 1 - read_edge);
          decision_count++;
          if (latency > decision_max)
            decision_max = latency;
          if (latency < 0 || latency > 6)
            fail($sformatf("field %0d pass %0d symbol %0d: decision %0d edges after the read of chip %0d",
                           expected[0].field, expected[0].pass, expected[0].symbol, latency, 16 * expected[0].symbol + 30));
        end
      end
      if (sym_valid && sym_ready) begin
        last_progress = edge_count;
        beats_moved++;
        if (expected.size() == 0) begin
          fail($sformatf("run %s: unexpected beat %s", test, beat_text(beat)));
        end else begin
          if (beat !== expected[0].beat)
            fail($sformatf("run %s field %0d pass %0d symbol %0d: expected %s, seen %s", test, expected[0].field,
                           expected[0].pass, expected[0].symbol, beat_text(expected[0].beat), beat_text(beat)));
          void'(expected.pop_front());
        end
      end
      ready_run = (sym_ready === 1'b1) ? ready_run + 1 : 0;
      previous_valid = (sym_valid === 1'b1);
      previous_ready = (sym_ready === 1'b1);
      previous_beat = beat;
      reset_since_sample = 0;
    end

    chip_offered = chip_valid && !(chip_ready === 1'b1) && core_rst_n === 1'b1;
    chip_offer = {chip_data, chip_last};
    tap_offered = tap_valid && !(tap_ready === 1'b1) && core_rst_n === 1'b1;
    tap_offer = {tap_data, tap_last};
  end

  // The APB side leaves reset two cycles after the pin, so an access begun in those cycles may wait (at most 16).
  int apb_edges_since_reset = 0;

  always @(posedge apb_clk)
    apb_edges_since_reset = (apb_rst_n === 1'b1) ? apb_edges_since_reset + 1 : 0;

  always @(posedge apb_clk)
    if (checks_armed && apb_rst_n === 1'b1 && ($isunknown(apb_pready) || (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_pslverr))))
      fail($sformatf("unknown APB response: pready %b pslverr %b", apb_pready, apb_pslverr));

  // RESETS
  task automatic core_reset_pulse(real length);
    core_rst_n = 0;
    traffic_abort = 1;
    chip_valid = 0;
    chip_last = 0;
    tap_valid = 0;
    tap_last = 0;
    expected.delete();
    trace_reset();
    shadow_reset();
    #1;
    if (chip_ready !== 1'b0 || tap_ready !== 1'b0 || sym_valid !== 1'b0)
      fail($sformatf("1 ns into a core reset: chip_ready %b tap_ready %b sym_valid %b", chip_ready, tap_ready, sym_valid));
    #(length - 1.0);
    core_rst_n = 1;
  endtask

  // With align set, the release waits for the next rising edge of apb_clk, so an access can start in the first cycle.
  task automatic apb_reset_pulse(real length, bit align = 0);
    apb_rst_n = 0;
    #(length);
    if (align) begin
      @(posedge apb_clk);
      #2;
    end
    apb_rst_n = 1;
    committed_set = -1;
  endtask

  task automatic both_reset_pulse(real core_length, real apb_length);
    fork
      core_reset_pulse(core_length);
      apb_reset_pulse(apb_length);
    join
  endtask

  task automatic wait_core_edges(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_apb_edges(int count);
    repeat (count)
      @(posedge apb_clk);
  endtask

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits, output int allowed);
    @(negedge apb_clk);
    allowed = (apb_edges_since_reset < 3) ? 16 : 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB %s of 0x%03h: no pready after 40 cycles", write ? "write" : "read", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    last_progress = edge_count;
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit want_error = 0);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    int          allowed;
    apb_access(1, address, data, read_data, error, waits, allowed);
    if (error !== want_error)
      fail($sformatf("APB write of 0x%03h: pslverr %b, expected %b", address, error, want_error));
    if (address == REG_COMMIT && !want_error) begin
      if (waits > 16)
        fail($sformatf("COMMIT write held pready low for %0d cycles", waits));
    end else if (waits > allowed) begin
      fail($sformatf("APB write of 0x%03h took %0d wait cycles", address, waits));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value, input bit want_error = 0);
    logic error;
    int   waits;
    int   allowed;
    apb_access(0, address, 32'h0, value, error, waits, allowed);
    if (error !== want_error)
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, error, want_error));
    if (waits > allowed)
      fail($sformatf("APB read of 0x%03h took %0d wait cycles", address, waits));
    if (want_error && value !== 32'h0)
      fail($sformatf("APB read of 0x%03h with pslverr returned %h, expected 0", address, value));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] wanted, string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== wanted)
      fail($sformatf("%s: 0x%03h reads %h, expected %h", what, address, value, wanted));
  endtask

  task automatic program_set(int set);
    apb_write(REG_CODE_EN, case_cfg[3 + 5 * set]);
    apb_write(REG_CODE_MAP0, case_cfg[3 + 5 * set + 1]);
    apb_write(REG_CODE_MAP1, case_cfg[3 + 5 * set + 2]);
    apb_write(REG_SCRAMBLE, case_cfg[3 + 5 * set + 3]);
    apb_write(REG_SHIFTS, case_cfg[3 + 5 * set + 4]);
  endtask

  task automatic commit_set(int set);
    program_set(set);
    apb_write(REG_COMMIT, 32'h1);
    committed_set = set;
  endtask

  task automatic expect_reset_registers(string what);
    apb_expect(REG_CODE_EN, 32'h0, what);
    apb_expect(REG_CODE_MAP0, 32'h0, what);
    apb_expect(REG_CODE_MAP1, 32'h0, what);
    apb_expect(REG_SCRAMBLE, 32'h0, what);
    apb_expect(REG_SHIFTS, SHIFTS_RESET, what);
  endtask

  // Poll after the lag of STATUS and STATE so that a value from before the reset is not taken.
  task automatic wait_configuration_taken();
    logic [31:0] value;
    int          polls;
    wait_apb_edges(30);
    polls = 0;
    forever begin
      apb_read(REG_STATE, value);
      if (value[0] === 1'b0)
        break;
      polls++;
      if (polls > 60) begin
        fail("configuration still wanted 200 APB cycles after a reset");
        break;
      end
    end
    polls = 0;
    forever begin
      apb_read(REG_COMMIT, value);
      if (value[0] === 1'b0)
        break;
      polls++;
      if (polls > 20) begin
        fail("COMMIT transfer still open 80 APB cycles after a reset");
        break;
      end
    end
  endtask

  task automatic check_status(int served, int field_errors, int tap_errors, logic [31:0] state);
    wait_apb_edges(30);
    apb_expect(REG_STATUS, {tap_errors[7:0], field_errors[7:0], served[15:0]}, "STATUS");
    apb_expect(REG_STATE, state, "STATE");
  endtask

  // READ ID IN THE FIRST CYCLE AFTER A RESET
  task automatic first_cycle_id_read();
    logic [31:0] value;
    logic        error;
    int          waits;
    int          allowed;
    apb_access(0, REG_ID, 32'h0, value, error, waits, allowed);
    if (value !== ID_VALUE || error !== 1'b0 || waits > 16)
      fail($sformatf("ID read right after a reset: %h, pslverr %b, %0d waits", value, error, waits));
  endtask

  // RELEASE FROM RESET
  task automatic start_up();
    core_rst_n = 0;
    apb_rst_n = 0;
    #(6 * core_period + real'(random_range(0, 40000)) / 1000.0);
    core_rst_n = 1;
    #(real'(random_range(0, 40000)) / 1000.0 + 160.0);
    apb_rst_n = 1;
    checks_armed = 1;
    check_macros();
    wait_configuration_taken();
  endtask

  // STREAM SOURCES
  task automatic align_to_drive();
    @(posedge core_clk);
    #(drive_delay);
  endtask

  task automatic source_bubble();
    if (bubble_percent > 0 && random_range(1, 100) <= bubble_percent) begin
      int gap;
      gap = random_range(1, 4);
      repeat (gap) begin
        @(posedge core_clk);
        if (traffic_abort)
          break;
      end
      #(drive_delay);
    end
  endtask

  task automatic drive_taps(int set, int words, int last_at);
    int word;
    bit accepted;
    word = 0;
    while (word < words && !traffic_abort) begin
      tap_valid = 1;
      tap_data = case_taps[TAPS * set + (word % TAPS)];
      tap_last = (word == last_at);
      @(posedge core_clk);
      if (traffic_abort)
        break;
      accepted = (tap_ready === 1'b1);
      #(drive_delay);
      if (accepted) begin
        word++;
        tap_valid = 0;
        tap_last = 0;
        source_bubble();
      end
    end
    tap_valid = 0;
    tap_last = 0;
  endtask

  task automatic send_tap_set(int set, int mode);
    if (mode == EARLY) begin
      int last_at;
      last_at = random_range(0, TAPS - 2);
      drive_taps(set, last_at + 1, last_at);
    end else if (mode == LATE) begin
      int extra;
      extra = random_range(1, 4);
      drive_taps(set, TAPS + extra, TAPS - 1 + extra);
    end else if (mode == MISSING) begin
      drive_taps(set, TAPS, -1);
      drive_taps(set, TAPS, TAPS - 1);
    end
    drive_taps(set, TAPS, TAPS - 1);
  endtask

  task automatic push_expected(int field, int mode, bit empty);
    expect_t entry;
    entry.field = field;
    entry.pass = -1;
    entry.symbol = -1;
    if (mode != NORMAL) begin
      entry.beat = ERROR_BEAT;
      expected.push_back(entry);
    end else if (empty) begin
      entry.beat = EMPTY_BEAT;
      expected.push_back(entry);
    end else begin
      for (int index = 0; index < int'(case_field_beats[field]); index++) begin
        entry.beat = case_syms[case_first_beat[field] + index];
        entry.pass = (entry.beat[36:32] < 5'd22) ? index / SYMBOLS : -1;
        entry.symbol = (entry.beat[36:32] < 5'd22) ? index % SYMBOLS : -1;
        expected.push_back(entry);
      end
    end
  endtask

  task automatic drive_field(int field, int mode, bit empty, int slot, int position);
    int beats;
    int last_at;
    int beat;
    beats = CHIPS;
    last_at = CHIPS - 1;
    if (mode == EARLY) begin
      last_at = random_range(0, CHIPS - 2);
      beats = last_at + 1;
    end else if (mode == LATE) begin
      beats = CHIPS + random_range(1, 4);
      last_at = beats - 1;
    end
    push_expected(field, mode, empty);
    field_hint_symbols = (mode == NORMAL && !empty && case_field_beats[field] > 1);
    beat = 0;
    while (beat < beats && !traffic_abort) begin
      bit accepted;
      chip_valid = 1;
      chip_data = case_chips[CHIPS * field + (beat % CHIPS)];
      chip_last = (beat == last_at);
      @(posedge core_clk);
      if (traffic_abort)
        break;
      accepted = (chip_ready === 1'b1);
      if (accepted && beat == 0 && position == 0)
        slot_started[slot] = 1;
      if (accepted && beat == 0 && position == 1)
        slot_second_started[slot] = 1;
      #(drive_delay);
      if (accepted) begin
        beat++;
        chip_valid = 0;
        chip_last = 0;
        source_bubble();
      end
      if (accepted && beat == 1 && position == 0 && hold_first_beat && slot + 1 < plan_slots) begin
        while (!slot_committed[slot + 1] && !traffic_abort)
          @(posedge core_clk);
        align_to_drive();
      end
    end
    chip_valid = 0;
    chip_last = 0;
  endtask

  // SLOT PLAN
  task automatic clear_plan();
    plan_slots = 0;
  endtask

  task automatic add_slot(int set, int tap_mode = NORMAL, int first_mode = NORMAL, int second_mode = NORMAL,
                          bit commit = 1, bit empty = 0, int apb_reset = 0, int extra_commits = 0);
    plan_set[plan_slots] = set;
    plan_tap_mode[plan_slots] = tap_mode;
    plan_field_mode[plan_slots][0] = first_mode;
    plan_field_mode[plan_slots][1] = second_mode;
    plan_commit[plan_slots] = commit;
    plan_empty[plan_slots] = empty;
    plan_apb_reset[plan_slots] = apb_reset;
    plan_extra_commits[plan_slots] = extra_commits;
    plan_slots++;
  endtask

  task automatic add_case_slots();
    for (int set = 0; set < case_sets; set++)
      add_slot(set);
  endtask

  task automatic tap_loop();
    for (int slot = 0; slot < plan_slots && !traffic_abort; slot++) begin
      while (boundary_open < slot && !traffic_abort)
        @(posedge core_clk);
      if (traffic_abort)
        break;
      align_to_drive();
      send_tap_set(plan_set[slot], plan_tap_mode[slot]);
    end
  endtask

  task automatic chip_loop();
    for (int slot = 0; slot < plan_slots && !traffic_abort; slot++) begin
      while (!(slot_committed[slot] && boundary_open >= slot) && !traffic_abort)
        @(posedge core_clk);
      if (traffic_abort)
        break;
      align_to_drive();
      for (int position = 0; position < 2 && !traffic_abort; position++) begin
        int field;
        field = 2 * plan_set[slot] + position;
        if (field >= case_fields)
          field = 2 * plan_set[slot];
        drive_field(field, plan_field_mode[slot][position], plan_empty[slot], slot, position);
      end
      slot_sent[slot] = 1;
    end
  endtask

  task automatic config_loop();
    for (int slot = 0; slot < plan_slots && !traffic_abort; slot++) begin
      if (slot > 0)
        while (!slot_started[slot - 1] && !traffic_abort)
          @(posedge core_clk);
      if (traffic_abort)
        break;
      if (plan_commit[slot])
        commit_set(plan_set[slot]);
      if (plan_commit[slot] && hold_first_beat) begin
        logic [31:0] value;
        do
          apb_read(REG_COMMIT, value);
        while (value[0] !== 1'b0 && !traffic_abort);
      end
      repeat (plan_extra_commits[slot])
        apb_write(REG_COMMIT, 32'h1);
      if (plan_apb_reset[slot] == 2) begin
        wait_apb_edges(random_range(0, 2));
        #(real'(random_range(0, 30000)) / 1000.0);
        apb_reset_pulse(160.0 + real'(random_range(0, 80000)) / 1000.0, 1);
        first_cycle_id_read();
        expect_reset_registers("after an APB reset inside a commit");
      end else if (plan_apb_reset[slot] == 1 && slot > 0) begin
        while (!slot_second_started[slot - 1] && !traffic_abort)
          @(posedge core_clk);
        wait_core_edges(random_range(20, 300));
        if (!traffic_abort) begin
          #(real'(random_range(0, 30000)) / 1000.0);
          apb_reset_pulse(160.0 + real'(random_range(0, 80000)) / 1000.0, 1);
          first_cycle_id_read();
          expect_reset_registers("after an APB reset during a field");
        end
      end
      slot_committed[slot] = 1;
    end
  endtask

  task automatic boundary_loop();
    if (!aligned) begin
      boundary_open = MAX_SLOTS;
      return;
    end
    boundary_open = 0;
    for (int slot = 1; slot < plan_slots && !traffic_abort; slot++) begin
      while (!(slot_sent[slot - 1] && expected.size() == 0) && !traffic_abort)
        @(posedge core_clk);
      wait_core_edges(random_range(1, 20));
      boundary_open = slot;
    end
  endtask

  task automatic run_plan();
    traffic_abort = 0;
    plan_done = 0;
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      slot_committed[slot] = 0;
      slot_started[slot] = 0;
      slot_second_started[slot] = 0;
      slot_sent[slot] = 0;
    end
    boundary_open = aligned ? 0 : MAX_SLOTS;
    fork
      tap_loop();
      chip_loop();
      config_loop();
      boundary_loop();
    join
    while (expected.size() != 0 && !traffic_abort)
      @(posedge core_clk);
    if (!traffic_abort)
      wait_core_edges(4);
    plan_done = 1;
  endtask

  // RUNS
  task automatic run_workload();
    load_case("workload");
    ready_percent = 90;
    start_up();
    clear_plan();
    add_case_slots();
    run_plan();
    check_status(2 * case_sets, 0, 0, 32'h0000_000A);
    if (decision_count == 0)
      fail("no symbol found the output queue empty with sym_ready high");
    if (rmw_count == 0)
      fail("no residual read-modify-write seen at the macros");
    if (field_cycles_max < 0)
      fail("fewer than two fields started");
    $display("FIGURE field_cycles %0d", field_cycles_max);
    $display("FIGURE rmw_latency_cycles %0d", rmw_max);
    $display("FIGURE decision_latency_cycles %0d", decision_max);
    if (field_cycles_max > 27000)
      fail($sformatf("field time %0d cycles, the limit is 27000", field_cycles_max));
  endtask

  task automatic run_backpressure();
    load_case("mixed");
    // The next set's configuration reaches the pending copy while a set's first field is stopped after
    // its first beat, so only the copy taken at that first beat may serve the field.
    hold_first_beat = 1;
    ready_percent = 20;
    stall_per_mille = 2;
    stall_shortest = 200;
    stall_longest = 3000;
    bubble_percent = 10;
    start_up();
    clear_plan();
    add_case_slots();
    run_plan();
    check_status(2 * case_sets, 0, 0, 32'h0000_000A);
  endtask

  task automatic run_codes();
    string names [3] = '{"zero", "single", "full"};
    int served;
    served = 0;
    ready_percent = 95;
    load_case(names[0]);
    start_up();
    foreach (names[index]) begin
      if (index > 0)
        load_case(names[index]);
      clear_plan();
      add_case_slots();
      run_plan();
      served += 2 * case_sets;
    end
    check_status(served, 0, 0, 32'h0000_000A);
  endtask

  task automatic run_cases();
    string names [3] = '{"mixed", "ties", "saturate"};
    ready_percent = 85;
    load_case(names[0]);
    start_up();
    foreach (names[index]) begin
      if (index > 0)
        load_case(names[index]);
      aligned = (index != 1);
      bubble_percent = (index == 1) ? 15 : 0;
      clear_plan();
      add_case_slots();
      run_plan();
    end
  endtask

  task automatic run_errors();
    load_case("single");
    ready_percent = 80;
    bubble_percent = 5;
    start_up();
    clear_plan();
    add_slot(0, EARLY, EARLY, NORMAL);
    add_slot(1 % case_sets, LATE, NORMAL, LATE);
    add_slot(0, MISSING, LATE, EARLY);
    add_slot(1 % case_sets, NORMAL, NORMAL, NORMAL);
    run_plan();
    check_status(8, 4, 3, 32'h0000_000A);
  endtask

  task automatic run_apb();
    logic [11:0] unmapped [7] = '{12'h004, 12'h028, 12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] writable [5] = '{REG_CODE_EN, REG_CODE_MAP0, REG_CODE_MAP1, REG_SCRAMBLE, REG_SHIFTS};
    logic [31:0] masks [5] = '{32'h0000_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF, 32'h001F_0F0F};
    logic [31:0] value;
    load_case("mixed");
    apb_jitter = 1;
    ready_percent = 30;

    // registers while the core is held in reset
    #(200.0 + real'(random_range(0, 40000)) / 1000.0);
    @(posedge apb_clk);
    #2;
    apb_rst_n = 1;
    checks_armed = 1;
    check_macros();
    first_cycle_id_read();
    wait_apb_edges(4);
    apb_expect(REG_ID, ID_VALUE, "reset value");
    expect_reset_registers("reset value");
    apb_read(REG_COMMIT, value, 1);
    apb_write(REG_COMMIT, 32'h1, 1);
    apb_read(REG_STATUS, value, 1);
    core_rst_n = 1;
    first_cycle_id_read();
    wait_configuration_taken();
    apb_expect(REG_COMMIT, 32'h0, "reset value");
    apb_expect(REG_STATUS, 32'h0, "reset value");
    apb_expect(REG_STATE, 32'h0, "reset value");

    // address decoding and masks
    apb_expect(12'h001, ID_VALUE, "address bits 1:0");
    apb_expect(12'h003, ID_VALUE, "address bits 1:0");
    apb_expect(REG_SHIFTS | 12'h2, SHIFTS_RESET, "address bits 1:0");
    foreach (writable[index]) begin
      logic [31:0] pattern;
      apb_write(writable[index], 32'hFFFF_FFFF);
      apb_expect(writable[index], masks[index], "write mask");
      pattern = random_word();
      apb_write(writable[index] | 12'h1, pattern);
      apb_expect(writable[index], pattern & masks[index], "write mask");
      apb_write(writable[index], 32'h0);
      apb_expect(writable[index], 32'h0, "write mask");
    end
    apb_write(REG_ID, 32'hFFFF_FFFF);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_STATE, 32'hFFFF_FFFF);
    apb_expect(REG_ID, ID_VALUE, "write to a read-only register");
    apb_expect(REG_STATUS, 32'h0, "write to a read-only register");
    apb_expect(REG_STATE, 32'h0, "write to a read-only register");
    program_set(0);
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], value, 1);
      apb_write(unmapped[index], 32'hFFFF_FFFF, 1);
    end
    apb_expect(REG_CODE_EN, case_cfg[3], "after unmapped writes");
    apb_expect(REG_CODE_MAP0, case_cfg[4], "after unmapped writes");
    apb_expect(REG_CODE_MAP1, case_cfg[5], "after unmapped writes");
    apb_expect(REG_SCRAMBLE, case_cfg[6], "after unmapped writes");
    apb_expect(REG_SHIFTS, case_cfg[7], "after unmapped writes");

    // commits back to back, then during fields under backpressure
    apb_write(REG_COMMIT, 32'h1);
    apb_write(REG_COMMIT, 32'h1);
    apb_write(REG_COMMIT, 32'h1);
    committed_set = 0;
    clear_plan();
    for (int set = 0; set < case_sets; set++)
      add_slot(set, NORMAL, NORMAL, NORMAL, 1, 0, 0, 3);
    add_slot(0, NORMAL, NORMAL, NORMAL, 1, 0, 0, 2);
    run_plan();
    check_status(2 * case_sets + 2, 0, 0, 32'h0000_000A);
  endtask

  task automatic inject_core_reset(int kind, int target);
    // kind 0: during detection of field target, 1: during the load of field target, 2: during tap set target
    while (!((kind == 0 && fields_started >= target && !field_loading) ||
             (kind == 1 && fields_started >= target && chip_beat >= 100) ||
             (kind == 2 && sets_started >= target && tap_word >= 200) || plan_done))
      @(posedge core_clk);
    if (plan_done) begin
      fail($sformatf("core reset point %0d/%0d never reached", kind, target));
      return;
    end
    if (kind == 0)
      wait_core_edges(random_range(40, 600));
    #(real'(random_range(0, 12000)) / 1000.0);
    core_reset_pulse(core_period * real'(random_range(4, 12)));
  endtask

  task automatic plan_restart(int slots_after);
    int set;
    set = (committed_set < 0) ? 0 : committed_set;
    clear_plan();
    add_slot(set, NORMAL, NORMAL, NORMAL, committed_set < 0);
    for (int slot = 0; slot < slots_after; slot++)
      add_slot((set + slot + 1) % case_sets);
  endtask

  // The tap source offers its first word and the APB side reads ID in the first cycle after the release.
  task automatic restart_at_once(int slots_after);
    plan_restart(slots_after);
    if (committed_set < 0) begin
      first_cycle_id_read();
      run_plan();
    end else begin
      fork
        first_cycle_id_read();
        run_plan();
      join
    end
  endtask

  task automatic restart_after_core_reset(int slots_after);
    first_cycle_id_read();
    wait_configuration_taken();
    plan_restart(slots_after);
    run_plan();
  endtask

  task automatic run_core_reset();
    load_case("mixed");
    ready_percent = 90;
    start_up();

    // during detection of the second field
    clear_plan();
    add_slot(0);
    add_slot(1 % case_sets);
    fields_started = 0;
    plan_done = 0;
    fork
      run_plan();
      inject_core_reset(0, 2);
    join

    // during the load of the third field
    fields_started = 0;
    plan_done = 0;
    fork
      restart_at_once(1);
      inject_core_reset(1, 3);
    join

    // during the second tap set
    sets_started = 0;
    plan_done = 0;
    fork
      restart_at_once(1);
      inject_core_reset(2, 2);
    join

    restart_at_once(1);
    check_status(4, 0, 0, 32'h0000_000A);
  endtask

  task automatic run_apb_reset();
    load_case("single");
    apb_jitter = 1;
    ready_percent = 90;
    start_up();
    clear_plan();
    add_slot(0);
    add_slot(1 % case_sets, NORMAL, NORMAL, NORMAL, 1, 1, 1);
    add_slot(0);
    add_slot(1 % case_sets, NORMAL, NORMAL, NORMAL, 1, 1, 2);
    add_slot(0);
    run_plan();
    check_status(10, 0, 0, 32'h0000_000A);
  endtask

  task automatic run_reset_min();
    real core_minimum;
    real apb_minimum;
    int  kind;
    logic [31:0] value;
    core_minimum = 4.0 * core_period;
    apb_minimum = 160.0;
    load_case("single");
    apb_jitter = 1;
    ready_percent = 95;
    start_up();

    // each reset alone and both together, during traffic
    for (kind = 0; kind < 3; kind++) begin
      $display("%0.3f ns: %s reset during a slot", $realtime, kind == 0 ? "core" : (kind == 1 ? "APB" : "both"));
      clear_plan();
      add_slot(0);
      fields_started = 0;
      fork
        run_plan();
        begin
          while (fields_started < 1 && !plan_done)
            @(posedge core_clk);
          wait_core_edges(random_range(1, 900));
          #(real'(random_range(0, 12820)) / 1000.0);
          if (plan_done)
            fail("minimum reset came after the end of the slot");
          else if (kind == 0)
            core_reset_pulse(core_minimum);
          else if (kind == 1)
            apb_reset_pulse(apb_minimum);
          else
            both_reset_pulse(core_minimum, apb_minimum);
        end
      join
      if (kind != 0)
        expect_reset_registers("after a minimum APB reset");
      if (kind == 1) begin
        wait_configuration_taken();
        commit_set(0);
        clear_plan();
        add_slot(0, NORMAL, NORMAL, NORMAL, 0);
      end else begin
        restart_after_core_reset(0);
      end
      run_plan();
    end

    // once in each APB cycle of a commit transfer
    for (int cycle = 0; cycle < 18; cycle++) begin
      kind = cycle % 3;
      $display("%0.3f ns: %s reset %0d APB cycles after a COMMIT write", $realtime,
               kind == 0 ? "core" : (kind == 1 ? "APB" : "both"), cycle);
      program_set(0);
      apb_write(REG_COMMIT, 32'h1);
      committed_set = 0;
      wait_apb_edges(cycle);
      #(real'(random_range(0, 39000)) / 1000.0);
      if (kind == 0)
        core_reset_pulse(core_minimum);
      else if (kind == 1)
        apb_reset_pulse(apb_minimum);
      else
        both_reset_pulse(core_minimum, apb_minimum);
      first_cycle_id_read();
      wait_configuration_taken();
      if (kind != 0)
        expect_reset_registers("after a minimum APB reset in a commit");
    end

    // a field after the last one
    commit_set(0);
    clear_plan();
    add_slot(0, NORMAL, NORMAL, NORMAL, 0);
    run_plan();
    check_status(2, 0, 0, 32'h0000_000A);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.82;
    // Both resets fall just after power-up, so that their asynchronous assertion reaches every flop
    // whatever state the design starts in.
    core_rst_n = 1;
    apb_rst_n = 1;
    #0.1;
    core_rst_n = 0;
    apb_rst_n = 0;
    random_seed(seed);
    drive_delay = core_period / 4.0;
    apb_start = real'(random_range(1000, 39000)) / 1000.0;
    trace_reset();
    $display("run %s, seed %0d, core_clk %0.3f ns, apb_clk 40 ns from %0.3f ns", test, seed, core_period, apb_start);
    fork
      run_core_clock();
      run_apb_clock();
      run_sink();
      run_watchdog();
    join_none

    case (test)
      "workload": begin
        edge_limit = 400000;
        run_workload();
      end
      "backpressure": begin
        edge_limit = 300000;
        run_backpressure();
      end
      "codes": begin
        edge_limit = 300000;
        run_codes();
      end
      "cases": begin
        edge_limit = 300000;
        run_cases();
      end
      "errors": begin
        edge_limit = 100000;
        run_errors();
      end
      "apb": begin
        edge_limit = 200000;
        run_apb();
      end
      "core_reset": begin
        edge_limit = 200000;
        run_core_reset();
      end
      "apb_reset": begin
        edge_limit = 100000;
        run_apb_reset();
      end
      "reset_min": begin
        edge_limit = 150000;
        run_reset_min();
      end
      default:
        fail($sformatf("unknown run +test=%s", test));
    endcase

    if (core_rst_n === 1'b1)
      trace_final_check();
    if (expected.size() != 0)
      fail($sformatf("%0d beats never arrived", expected.size()));
    $display("run %s: %0d beats, %0d residual reads, %0d write-backs (worst %0d edges), %0d symbols timed (worst %0d edges)",
             test, beats_moved, residual_reads, rmw_count, rmw_max, decision_count, decision_max);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
