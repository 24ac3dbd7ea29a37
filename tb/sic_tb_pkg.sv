`timescale 1ns/1ps
package sic_tb_pkg;

  // SIZES
  localparam int CHIPS = 367;
  localparam int TAPS = 512;
  localparam int SYMBOLS = 22;
  localparam int MAX_SETS = 16;
  localparam int MAX_FIELDS = 32;
  localparam int MAX_BEATS = 12288;
  localparam int CFG_WORDS = 3 + 5 * MAX_SETS;

  // CASE STORAGE
  logic [31:0]  case_cfg [0:CFG_WORDS-1];
  logic [23:0]  case_taps [0:MAX_SETS*TAPS-1];
  logic [127:0] case_chips [0:MAX_FIELDS*CHIPS-1];
  logic [41:0]  case_syms [0:MAX_BEATS-1];
  logic [31:0]  case_field_beats [0:MAX_FIELDS-1];
  int           case_first_beat [0:MAX_FIELDS-1];
  int           case_sets;
  int           case_fields;
  int           case_beats;

  // RUN STATE
  longint edge_count = 0;        // rising edges of core_clk before now
  int     error_count = 0;
  bit     checks_armed = 0;      // set once the first reset has been released
  bit     reset_acted = 0;       // set once the core reset has been low across a clock edge

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("BENCH FAIL at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
  endfunction

  // RANDOM NUMBERS
  // A private xorshift keeps every run repeatable whatever the simulator does to $urandom.
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // CASE FILES
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic int count_ones(logic [15:0] value);
    int total = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      total += int'(value[bit_index]);
    return total;
  endfunction

  task automatic load_case(string name);
    string base;
    int total;
    base = {"tests/cases/", name};
    case_sets = 0;
    case_fields = 0;
    case_beats = 0;
    foreach (case_cfg[index])
      case_cfg[index] = '1;
    foreach (case_field_beats[index])
      case_field_beats[index] = '1;
    foreach (case_syms[index])
      case_syms[index] = '1;

    if (!file_exists({base, ".cfg.hex"}) || !file_exists({base, ".taps.hex"}) ||
        !file_exists({base, ".chips.hex"}) || !file_exists({base, ".syms.hex"}) ||
        !file_exists({base, ".fields.hex"})) begin
      fail($sformatf("case %s: a file of tests/cases/%s.*.hex is missing", name, name));
      return;
    end
    $readmemh({base, ".cfg.hex"}, case_cfg);
    $readmemh({base, ".taps.hex"}, case_taps);
    $readmemh({base, ".chips.hex"}, case_chips);
    $readmemh({base, ".syms.hex"}, case_syms);
    $readmemh({base, ".fields.hex"}, case_field_beats);

    if ($isunknown(case_cfg[0]) || $isunknown(case_cfg[1]) || $isunknown(case_cfg[2]) ||
        case_cfg[0] == '1 || case_cfg[0] < 1 || case_cfg[0] > MAX_SETS ||
        case_cfg[1] < 1 || case_cfg[1] > MAX_FIELDS || case_cfg[1] > 2 * case_cfg[0] ||
        case_cfg[2] < 1 || case_cfg[2] > MAX_BEATS) begin
      fail($sformatf("case %s: header of %s.cfg.hex not understood (%h %h %h)",
                     name, name, case_cfg[0], case_cfg[1], case_cfg[2]));
      return;
    end
    case_sets = int'(case_cfg[0]);
    case_fields = int'(case_cfg[1]);
    case_beats = int'(case_cfg[2]);

    total = 0;
    for (int field = 0; field < case_fields; field++) begin
      int active;
      int wanted;
      case_first_beat[field] = total;
      active = count_ones(case_cfg[3 + 5 * (field / 2)][15:0]);
      wanted = (active == 0) ? 1 : SYMBOLS * active;
      if ($isunknown(case_field_beats[field]) || int'(case_field_beats[field]) != wanted) begin
        fail($sformatf("case %s: field %0d has %0d beats in %s.fields.hex, its set enables %0d codes",
                       name, field, case_field_beats[field], name, active));
        return;
      end
      total += wanted;
    end
    if (total != case_beats || case_syms[case_beats - 1] == '1 || $isunknown(case_syms[case_beats - 1])) begin
      fail($sformatf("case %s: %0d beats listed, %0d in the fields, or %s.syms.hex is short",
                     name, case_beats, total, name));
      return;
    end
    for (int set = 0; set < case_sets; set++)
      if ($isunknown(case_cfg[3 + 5 * set + 4]) || case_cfg[3 + 5 * set + 4] == '1) begin
        fail($sformatf("case %s: configuration of set %0d is missing", name, set));
        return;
      end
    $display("case %s: %0d sets, %0d fields, %0d beats", name, case_sets, case_fields, case_beats);
  endtask

  // MACRO REGISTRY
  localparam int MAX_MACROS = 16;
  string macro_path [0:MAX_MACROS-1];
  int    macro_kind [0:MAX_MACROS-1];    // 0 residual, 1 channel
  int    macro_antenna [0:MAX_MACROS-1];
  int    macro_bank [0:MAX_MACROS-1];
  int    macro_count = 0;
  int    residual_seen [0:7];
  int    channel_seen [0:1];

  function automatic int find_text(string text, string pattern);
    for (int position = 0; position + pattern.len() <= text.len(); position++)
      if (text.substr(position, position + pattern.len() - 1) == pattern)
        return position;
    return -1;
  endfunction

  function automatic int digit_at(string text, int position);
    if (position >= text.len() || text[position] < "0" || text[position] > "9")
      return -1;
    return int'(text[position] - "0");
  endfunction

  function automatic int register_macro(string path);
    int id;
    int position;
    id = macro_count;
    if (id >= MAX_MACROS) begin
      fail($sformatf("more than %0d SRAM macros, %s", MAX_MACROS, path));
      return -1;
    end
    macro_count++;
    macro_path[id] = path;
    macro_kind[id] = -1;
    position = find_text(path, "u_res_a");
    if (position >= 0) begin
      int antenna;
      int bank;
      antenna = digit_at(path, position + 7);
      bank = digit_at(path, position + 10);
      if (antenna >= 0 && antenna < 4 && path.substr(position + 8, position + 9) == "_b" && bank >= 0 && bank < 2) begin
        macro_kind[id] = 0;
        macro_antenna[id] = antenna;
        macro_bank[id] = bank;
        residual_seen[2 * antenna + bank]++;
      end
    end else begin
      position = find_text(path, "u_chan_b");
      if (position >= 0 && digit_at(path, position + 8) >= 0 && digit_at(path, position + 8) < 2) begin
        macro_kind[id] = 1;
        macro_bank[id] = digit_at(path, position + 8);
        channel_seen[macro_bank[id]]++;
      end
    end
    if (macro_kind[id] < 0)
      fail($sformatf("SRAM macro %s is neither u_res_a<a>_b<b> nor u_chan_b<b>", path));
    return id;
  endfunction

  function automatic void check_macros();
    for (int index = 0; index < 8; index++)
      if (residual_seen[index] != 1)
        fail($sformatf("residual macro u_res_a%0d_b%0d found %0d times", index / 2, index % 2, residual_seen[index]));
    for (int index = 0; index < 2; index++)
      if (channel_seen[index] != 1)
        fail($sformatf("channel macro u_chan_b%0d found %0d times", index, channel_seen[index]));
    if (macro_count != 10)
      fail($sformatf("%0d SRAM macros instead of 10", macro_count));
  endfunction

  // RESIDUAL TRACE
  bit          pending_valid [0:7][0:255];
  longint      pending_edge [0:7][0:255];
  logic [31:0] pending_data [0:7][0:255];
  int          reads_since_load [0:7][0:255];
  longint      last_read_edge [0:3][0:CHIPS-1];
  int          rmw_max = -1;
  longint      rmw_count = 0;
  longint      residual_reads = 0;
  longint      load_writes = 0;
  longint      channel_writes = 0;
  longint      channel_reads = 0;
  longint      last_channel_read = -1;
  longint      last_residual_access = -1;
  logic [127:0] load_expect [0:CHIPS-1];   // chip beats as accepted at the port
  bit           load_expect_valid [0:CHIPS-1];
  logic [23:0]  tap_expect [0:TAPS-1];      // tap words as accepted at the port
  bit           tap_expect_valid [0:TAPS-1];

  function automatic void trace_reset();
    for (int word = 0; word < 8; word++)
      for (int address = 0; address < 256; address++) begin
        pending_valid[word][address] = 0;
        reads_since_load[word][address] = 0;
      end
    for (int antenna = 0; antenna < 4; antenna++)
      for (int chip = 0; chip < CHIPS; chip++)
        last_read_edge[antenna][chip] = -1000;
    foreach (load_expect_valid[chip])
      load_expect_valid[chip] = 0;
    foreach (tap_expect_valid[word])
      tap_expect_valid[word] = 0;
  endfunction

  function automatic void trace_final_check();
    int open_reads = 0;
    for (int word = 0; word < 8; word++)
      for (int address = 0; address < 256; address++)
        if (pending_valid[word][address])
          open_reads++;
    if (open_reads != 0)
      fail($sformatf("%0d residual words read and never written back", open_reads));
  endfunction

  function automatic void sram_access(int id, bit write, logic [7:0] address, logic [31:0] data, logic [31:0] stored);
    if (id < 0 || macro_kind[id] < 0 || !reset_acted)
      return;
    if (macro_kind[id] == 1) begin
      int user;
      int antenna;
      int tap;
      logic [31:0] wanted;
      if (!write) begin
        channel_reads++;
        last_channel_read = edge_count;
        return;
      end
      channel_writes++;
      user = int'(address[7:5]);
      antenna = 2 * macro_bank[id] + int'(address[4]);
      tap = int'(address[3:0]);
      wanted = {8'h00, tap_expect[64 * user + 16 * antenna + tap]};
      if (!tap_expect_valid[64 * user + 16 * antenna + tap])
        fail($sformatf("%s address %0d: tap (user %0d, antenna %0d, tap %0d) written but never accepted",
                       macro_path[id], address, user, antenna, tap));
      else if (data !== wanted)
        fail($sformatf("%s address %0d: tap (user %0d, antenna %0d, tap %0d) written as %h, expected %h",
                       macro_path[id], address, user, antenna, tap, data, wanted));
    end else begin
      int slot;
      int chip;
      int antenna;
      last_residual_access = edge_count;
      antenna = macro_antenna[id];
      slot = 2 * antenna + macro_bank[id];
      chip = 2 * int'(address) + macro_bank[id];
      if (chip >= CHIPS) begin
        fail($sformatf("%s %s address %0d, beyond chip 366", macro_path[id], write ? "write" : "read", address));
        return;
      end
      if (!write) begin
        residual_reads++;
        if (pending_valid[slot][address])
          fail($sformatf("%s: chip %0d read again before its write-back", macro_path[id], chip));
        pending_valid[slot][address] = 1;
        pending_edge[slot][address] = edge_count;
        pending_data[slot][address] = stored;
        reads_since_load[slot][address]++;
        last_read_edge[antenna][chip] = edge_count;
      end else if (pending_valid[slot][address]) begin
        int latency;
        latency = int'(edge_count - pending_edge[slot][address]);
        pending_valid[slot][address] = 0;
        rmw_count++;
        if (latency > rmw_max)
          rmw_max = latency;
        if (latency > 4)
          fail($sformatf("%s: chip %0d written back %0d edges after its read", macro_path[id], chip, latency));
        if (reads_since_load[slot][address] == 1 && data !== pending_data[slot][address])
          fail($sformatf("%s: chip %0d changed in the first pass (%h read, %h written)",
                         macro_path[id], chip, pending_data[slot][address], data));
      end else begin
        load_writes++;
        reads_since_load[slot][address] = 0;
        if (!load_expect_valid[chip])
          fail($sformatf("%s: chip %0d loaded but never accepted", macro_path[id], chip));
        else if (data !== load_expect[chip][32 * antenna +: 32])
          fail($sformatf("%s: chip %0d loaded as %h, accepted as %h", macro_path[id], chip,
                         data, load_expect[chip][32 * antenna +: 32]));
      end
    end
  endfunction

  function automatic longint chip_read_edge(int chip);
    longint earliest;
    earliest = last_read_edge[0][chip];
    for (int antenna = 1; antenna < 4; antenna++)
      if (last_read_edge[antenna][chip] < earliest)
        earliest = last_read_edge[antenna][chip];
    return earliest;
  endfunction

endpackage
