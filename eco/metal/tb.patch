--- a/tb/prattle_sic_tb.sv
+++ b/tb/prattle_sic_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] REG_COMMIT = 12'h01C;
   localparam logic [11:0] REG_STATUS = 12'h020;
   localparam logic [11:0] REG_STATE = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h5349_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5349_4312;    // release 1.2
   localparam logic [31:0] SHIFTS_RESET = 32'h0008_0505;
 
   // STREAM MODES
@@ -410,6 +410,16 @@
     tap_offer = {tap_data, tap_last};
   end
 
+  // DECISION INDEX
+  // The decision unit keeps 22 hard decisions and writes each at the symbol index that its beat carries,
+  // so a beat with an index past 21 that is not a plain error or empty beat was written past them.
+  always @(posedge core_clk)
+    if (checks_armed && core_rst_n === 1'b1 && sym_valid === 1'b1)
+      assert (sym_index < 5'(SYMBOLS) ||
+              ((sym_index == 5'd30 || sym_index == 5'd31) && sym_code == 4'd0 && sym_i == 16'd0 && sym_q == 16'd0 && sym_last))
+      else
+        fail($sformatf("decision index past its %0d entries: %s", SYMBOLS, beat_text({sym_last, sym_code, sym_index, sym_i, sym_q})));
+
   // The APB side leaves reset two cycles after the pin, so an access begun in those cycles may wait (at most 16).
   int apb_edges_since_reset = 0;
 
@@ -601,15 +611,15 @@
     int          allowed;
     apb_access(0, REG_ID, 32'h0, value, error, waits, allowed);
     if (value !== ID_VALUE || error !== 1'b0 || waits > 16)
-      fail($sformatf("ID read right after a reset: %h, pslverr %b, %0d waits", value, error, waits));
+      fail($sformatf("ID read right after a reset: %h, expected %h, pslverr %b, %0d waits", value, ID_VALUE, error, waits));
   endtask
 
   // RELEASE FROM RESET
-  task automatic start_up();
-    // After a cycle in reset, each synchronizer output is raised and pulled low again before the logic
-    // behind it is clocked, because the simulator applies an asynchronous reset only at its falling edge
-    // or at a clock edge, and a synchronizer output that starts low would leave the flops behind a stopped
-    // clock gate unreset.
+  // After a cycle in reset, each synchronizer output is raised and pulled low again before the logic
+  // behind it is clocked, because the simulator applies an asynchronous reset only at its falling edge
+  // or at a clock edge, and a synchronizer output that starts low would leave the flops behind a stopped
+  // clock gate unreset.
+  task automatic reset_edges();
     core_rst_n = 0;
     apb_rst_n = 0;
     #(core_period);
@@ -621,6 +631,10 @@
     repeat (2) @(posedge apb_clk);
     #1;
     apb_rst_n = 0;
+  endtask
+
+  task automatic start_up();
+    reset_edges();
     #(6 * core_period + real'(random_range(0, 40000)) / 1000.0);
     core_rst_n = 1;
     #(real'(random_range(0, 40000)) / 1000.0 + 160.0);
@@ -649,14 +663,14 @@
     end
   endtask
 
-  task automatic drive_taps(int set, int words, int last_at);
+  task automatic drive_taps(int set, int words, int last_at, int early_last = -1);
     int word;
     bit accepted;
     word = 0;
     while (word < words && !traffic_abort) begin
       tap_valid = 1;
       tap_data = case_taps[TAPS * set + (word % TAPS)];
-      tap_last = (word == last_at);
+      tap_last = (word == last_at || word == early_last);
       @(posedge core_clk);
       if (traffic_abort)
         break;
@@ -978,6 +992,7 @@
     load_case("mixed");
     apb_jitter = 1;
     ready_percent = 30;
+    reset_edges();
 
     // registers while the core is held in reset
     #(200.0 + real'(random_range(0, 40000)) / 1000.0);
@@ -1316,6 +1331,254 @@
     check_status(3, 3, 1, 32'h0000_0006, "three field errors and a tap error after the core reset");
   endtask
 
+  // PAIRING AFTER FRAMING ERRORS
+  // The sources never react to an error: every slot sends one tap set and then two fields, with one
+  // flag moved in one slot of a phase.
+  localparam int EARLY_CHIP_LAST = 1;
+  localparam int MISSING_CHIP_LAST = 2;
+  localparam int LATE_CHIP_LAST = 3;
+  localparam int EARLY_TAP_LAST = 4;
+  localparam int MISSING_TAP_LAST = 5;
+
+  int phase_slots = 0;
+  int phase_first = 0;           // first entry of the phase in served_words
+  int phase_served = 0;
+  int source_holds = 0;
+  int commits_done = 0;
+
+  function automatic string phase_name(int kind);
+    case (kind)
+      EARLY_CHIP_LAST: return "early chip_last";
+      MISSING_CHIP_LAST: return "missing chip_last";
+      LATE_CHIP_LAST: return "late chip_last";
+      EARLY_TAP_LAST: return "early tap_last";
+      MISSING_TAP_LAST: return "missing tap_last";
+      default: return $sformatf("unknown phase kind %0d", kind);
+    endcase
+  endfunction
+
+  function automatic int phase_word(int phase, int index);
+    return int'(phase_words[1 + 8 * phase + index]);
+  endfunction
+
+  function automatic bit served_has_symbols(int number);
+    logic [63:0] word;
+    if (number >= phase_served)
+      return 0;
+    word = served_words[phase_first + number];
+    return word[60] && word[15:0] > 16'd1;
+  endfunction
+
+  function automatic void print_served(int number);
+    logic [63:0] word;
+    word = served_words[number];
+    if (word[60])
+      $display("  field %0d from beat %0d, %0d beats: taps of slot %0d, configuration of slot %0d",
+               word[59:52], word[51:40], word[39:28], word[27:24], word[23:20]);
+    else
+      $display("  field %0d from beat %0d, %0d beats: error beat, served by the set of slot %0d",
+               word[59:52], word[51:40], word[39:28], word[27:24]);
+  endfunction
+
+  task automatic push_served();
+    expect_t entry;
+    for (int number = phase_first; number < phase_first + phase_served; number++)
+      for (int index = 0; index < int'(served_words[number][15:0]); index++) begin
+        entry.beat = pair_syms[served_first_beat[number] + index];
+        entry.field = int'(served_words[number][59:52]);
+        entry.pass = (entry.beat[36:32] < 5'd22) ? index / SYMBOLS : -1;
+        entry.symbol = (entry.beat[36:32] < 5'd22) ? index % SYMBOLS : -1;
+        expected.push_back(entry);
+      end
+  endtask
+
+  task automatic commit_and_wait(int set);
+    logic [31:0] value;
+    commit_set(set);
+    do
+      apb_read(REG_COMMIT, value);
+    while (value[0] !== 1'b0 && !traffic_abort);
+  endtask
+
+  // The source holds after the first beat of field 2s until slot s+1's configuration is committed, so
+  // the configuration pending at every beat is the one the model assumes.
+  task automatic send_source_field(int field, int beats, int last_at, int early_at, bit hold);
+    int beat;
+    beat = 0;
+    while (beat < beats && !traffic_abort) begin
+      bit accepted;
+      chip_valid = 1;
+      chip_data = case_chips[CHIPS * field + (beat % CHIPS)];
+      chip_last = (beat == last_at || beat == early_at);
+      field_hint_symbols = served_has_symbols(fields_started);
+      @(posedge core_clk);
+      if (traffic_abort)
+        break;
+      accepted = (chip_ready === 1'b1);
+      #(drive_delay);
+      if (accepted) begin
+        beat++;
+        chip_valid = 0;
+        chip_last = 0;
+        if (beat == 1 && hold) begin
+          source_holds++;
+          while (commits_done < source_holds && !traffic_abort)
+            @(posedge core_clk);
+          align_to_drive();
+        end else begin
+          source_bubble();
+        end
+      end
+    end
+    chip_valid = 0;
+    chip_last = 0;
+  endtask
+
+  task automatic send_phase_fields(int kind, int slot, int position, int index);
+    align_to_drive();
+    for (int field = 0; field < 2 * phase_slots && !traffic_abort; field++) begin
+      int beats;
+      int last_at;
+      int early_at;
+      beats = CHIPS;
+      last_at = CHIPS - 1;
+      early_at = -1;
+      if (field == 2 * slot + position) begin
+        if (kind == EARLY_CHIP_LAST) begin
+          early_at = index;
+        end else if (kind == MISSING_CHIP_LAST) begin
+          last_at = -1;
+        end else if (kind == LATE_CHIP_LAST) begin
+          beats = CHIPS + index;
+          last_at = beats - 1;
+        end
+      end
+      send_source_field(field, beats, last_at, early_at, field % 2 == 0 && field / 2 + 1 < phase_slots);
+    end
+  endtask
+
+  task automatic send_phase_taps(int kind, int slot, int index);
+    align_to_drive();
+    for (int set = 0; set < phase_slots && !traffic_abort; set++) begin
+      if (set == slot && kind == EARLY_TAP_LAST)
+        drive_taps(set, TAPS, TAPS - 1, index);
+      else if (set == slot && kind == MISSING_TAP_LAST)
+        drive_taps(set, TAPS, -1);
+      else
+        drive_taps(set, TAPS, TAPS - 1);
+    end
+  endtask
+
+  task automatic send_phase_commits();
+    for (int slot = 1; slot < phase_slots && !traffic_abort; slot++) begin
+      while (source_holds < slot && !traffic_abort)
+        @(posedge core_clk);
+      if (traffic_abort)
+        break;
+      commit_and_wait(slot);
+      commits_done = slot;
+    end
+  endtask
+
+  task automatic pairing_phase(int phase);
+    int kind;
+    int slot;
+    int position;
+    int index;
+    int status;
+    int state;
+    int errors_before;
+    kind = phase_word(phase, 0);
+    phase_slots = phase_word(phase, 1);
+    slot = phase_word(phase, 2);
+    position = phase_word(phase, 3);
+    index = phase_word(phase, 4);
+    phase_served = phase_word(phase, 5);
+    status = phase_word(phase, 6);
+    state = phase_word(phase, 7);
+    phase_first = phase_first_served[phase];
+    errors_before = error_count;
+    $display("%0.3f ns: %s in slot %0d field %0d (index %0d)", $realtime, phase_name(kind), slot, position, index);
+
+    // no tap set, counts at zero and slot 0's configuration pending
+    core_reset_pulse(4.0 * core_period);
+    first_cycle_id_read();
+    wait_configuration_taken();
+    traffic_abort = 0;
+    commit_and_wait(0);
+    fields_started = 0;
+    source_holds = 0;
+    commits_done = 0;
+    push_served();
+
+    // The sources stall once the tap sets run out, so the phase ends when the model's fields are out.
+    fork
+      send_phase_taps(kind, slot, index);
+      send_phase_fields(kind, slot, position, index);
+      send_phase_commits();
+      begin
+        while ((fields_started < phase_served || expected.size() != 0) && !traffic_abort)
+          @(posedge core_clk);
+        wait_core_edges(600);
+        if (fields_started != phase_served)
+          fail($sformatf("%s: %0d fields taken, the model serves %0d", phase_name(kind), fields_started, phase_served));
+        check_status(status & 16'hFFFF, (status >> 16) & 8'hFF, (status >> 24) & 8'hFF, state, phase_name(kind));
+        for (int number = phase_first; number < phase_first + phase_served; number++)
+          print_served(number);
+        core_reset_pulse(4.0 * core_period);
+      end
+    join
+    if (error_count == errors_before)
+      $display("%s: every beat of the %0d fields served was as the model pairs them", phase_name(kind), phase_served);
+
+    // after the core reset the sources restart at a tap set, and each slot's fields are on its own taps
+    first_cycle_id_read();
+    wait_configuration_taken();
+    clear_plan();
+    add_slot(0);
+    add_slot(1);
+    run_plan();
+    check_status(4, 0, 0, 32'h0000_000A, {phase_name(kind), " and a core reset"});
+    if (error_count == errors_before)
+      $display("%s: pairing restored by the core reset", phase_name(kind));
+  endtask
+
+  task automatic run_pairing();
+    load_case("pairing");
+    load_pairing("pairing");
+    ready_percent = 90;
+    bubble_percent = 5;
+    start_up();
+    for (int phase = 0; phase < phase_count; phase++)
+      pairing_phase(phase);
+  endtask
+
+  // FIELDS SERVED ACROSS THE 16-BIT WRAP
+  // One-beat error fields with a new tap set after every two. This run is too long for the sign-off.
+  task automatic send_short_fields(int count);
+    align_to_drive();
+    repeat (count) begin
+      if (!shadow_set_valid || shadow_fields_of_set >= 2)
+        drive_taps(0, TAPS, TAPS - 1);
+      drive_field(0, EARLY, 0, 0, shadow_fields_of_set, 0);
+      if (status_fields % 8192 == 0)
+        $display("%0.3f ns: %0d fields sent", $realtime, status_fields);
+    end
+    while (expected.size() != 0)
+      @(posedge core_clk);
+  endtask
+
+  task automatic run_wrap();
+    load_case("single");
+    start_up();
+    send_short_fields(65535);
+    check_status(65535, 255, 0, 32'h0000_0006, "65,535 fields");
+    send_short_fields(1);
+    check_status(0, 255, 0, 32'h0000_000A, "65,536 fields");
+    send_short_fields(2);
+    check_status(2, 255, 0, 32'h0000_000A, "65,538 fields");
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test))
@@ -1384,6 +1647,14 @@
         edge_limit = 150000;
         run_saturate();
       end
+      "pairing": begin
+        edge_limit = 400000;
+        run_pairing();
+      end
+      "wrap": begin
+        edge_limit = 40000000;
+        run_wrap();
+      end
       default:
         fail($sformatf("unknown run +test=%s", test));
     endcase
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -3,8 +3,9 @@
 +test=codes +seed=3
 +test=cases +seed=4
 +test=errors +seed=5
-+test=apb +seed=6
++test=apb +seed=6 +verilator+rand+reset+2
 +test=core_reset +seed=7 +verilator+rand+reset+2
 +test=apb_reset +seed=8
 +test=reset_min +seed=9 +verilator+rand+reset+2
 +test=saturate +seed=10
++test=pairing +seed=11 +verilator+rand+reset+2
--- a/tb/runs_long.txt
+++ b/tb/runs_long.txt
@@ -0,0 +1 @@
++test=wrap +seed=12
--- a/tb/sic_tb_pkg.sv
+++ b/tb/sic_tb_pkg.sv
@@ -136,6 +136,66 @@
     $display("case %s: %0d sets, %0d fields, %0d beats", name, case_sets, case_fields, case_beats);
   endtask
 
+  // PAIRING PLAN
+  // The phases of the pairing run, each field that a phase serves and its beats, as the model
+  // cuts and pairs the streams.
+  localparam int MAX_PHASES = 8;
+  localparam int MAX_SERVED = 64;
+  localparam int MAX_PAIR_BEATS = 4096;
+
+  logic [31:0] phase_words [0:8*MAX_PHASES];
+  logic [63:0] served_words [0:MAX_SERVED-1];
+  logic [41:0] pair_syms [0:MAX_PAIR_BEATS-1];
+  int          phase_count;
+  int          phase_first_served [0:MAX_PHASES-1];
+  int          served_first_beat [0:MAX_SERVED-1];
+
+  task automatic load_pairing(string name);
+    string base;
+    int served;
+    int beats;
+    base = {"tests/cases/", name};
+    phase_count = 0;
+    foreach (phase_words[index])
+      phase_words[index] = '1;
+    foreach (served_words[index])
+      served_words[index] = '1;
+    foreach (pair_syms[index])
+      pair_syms[index] = '1;
+    if (!file_exists({base, ".phases.hex"}) || !file_exists({base, ".pairs.hex"}) || !file_exists({base, ".pair_syms.hex"})) begin
+      fail($sformatf("case %s: a pairing file of tests/cases/%s.*.hex is missing", name, name));
+      return;
+    end
+    $readmemh({base, ".phases.hex"}, phase_words);
+    $readmemh({base, ".pairs.hex"}, served_words);
+    $readmemh({base, ".pair_syms.hex"}, pair_syms);
+    if ($isunknown(phase_words[0]) || phase_words[0] < 1 || phase_words[0] > MAX_PHASES) begin
+      fail($sformatf("case %s: header of %s.phases.hex not understood (%h)", name, name, phase_words[0]));
+      return;
+    end
+    served = 0;
+    beats = 0;
+    for (int phase = 0; phase < int'(phase_words[0]); phase++) begin
+      phase_first_served[phase] = served;
+      for (int entry = 0; entry < int'(phase_words[1 + 8 * phase + 5]); entry++) begin
+        if (served >= MAX_SERVED || $isunknown(served_words[served]) || served_words[served] == '1) begin
+          fail($sformatf("case %s: %s.pairs.hex is short for phase %0d", name, name, phase));
+          return;
+        end
+        served_first_beat[served] = beats;
+        beats += int'(served_words[served][15:0]);
+        served++;
+      end
+    end
+    if (beats > MAX_PAIR_BEATS || $isunknown(pair_syms[beats - 1]) || pair_syms[beats - 1] == '1 ||
+        (beats < MAX_PAIR_BEATS && !$isunknown(pair_syms[beats]) && pair_syms[beats] != '1)) begin
+      fail($sformatf("case %s: %s.pair_syms.hex does not hold the %0d beats of %s.pairs.hex", name, name, beats, name));
+      return;
+    end
+    phase_count = int'(phase_words[0]);
+    $display("case %s: %0d pairing phases, %0d fields served, %0d beats", name, phase_count, served, beats);
+  endtask
+
   // MACRO REGISTRY
   localparam int MAX_MACROS = 16;
   string macro_path [0:MAX_MACROS-1];
