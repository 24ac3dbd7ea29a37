// Four-antenna SIC detector of the TD-SCDMA base-station baseband.
module prattle_sic
  import sic_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          apb_clk,
  input  logic          apb_rst_n,

  input  logic          chip_valid,
  output logic          chip_ready,
  input  logic [127:0]  chip_data,
  input  logic          chip_last,

  input  logic          tap_valid,
  output logic          tap_ready,
  input  logic [23:0]   tap_data,
  input  logic          tap_last,

  output logic          sym_valid,
  input  logic          sym_ready,
  output logic [15:0]   sym_i,
  output logic [15:0]   sym_q,
  output logic [3:0]    sym_code,
  output logic [4:0]    sym_index,
  output logic          sym_last,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // CLOCKS AND RESETS
  logic core_rst_sync_n;
  logic apb_clock;
  logic apb_rst_sync_n;

  sic_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // the APB domain runs on core_clk in scan shift
  sic_clock_mux u_apb_clock_mux (
    .clk0   (apb_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk    (apb_clock)
  );

  sic_reset_sync u_apb_rst_sync (
    .clk       (apb_clock),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'h00;

  // REGISTERS
  sic_cfg_t pending_cfg;
  sic_cfg_t active_cfg;
  logic cfg_wanted;
  logic [15:0] stat_fields;
  logic [7:0] stat_field_err;
  logic [7:0] stat_tap_err;
  logic [4:0] stat_state;

  sic_apb_regs u_apb (
    .apb_clk        (apb_clock),
    .apb_rst_n      (apb_rst_sync_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .pending_cfg    (pending_cfg),
    .cfg_wanted     (cfg_wanted),
    .stat_fields    (stat_fields),
    .stat_field_err (stat_field_err),
    .stat_tap_err   (stat_tap_err),
    .stat_state     (stat_state)
  );

  // SEQUENCER
  logic chan_write;
  logic chan_bank;
  logic [7:0] chan_addr;
  logic [31:0] chan_wdata;
  logic tap_fire;
  logic tap_first;
  logic [23:0] tap_word;
  logic accept;
  logic field_start;
  logic field_end;
  logic field_error;
  logic sort_start;
  logic sort_done;
  logic [63:0] order;
  logic [4:0] order_count;
  logic build_start;
  logic [3:0] build_code;
  logic [2:0] build_user;
  logic build_done;
  logic build_buffer;
  logic mf_buffer;
  logic align;
  logic [3:0] store_aligned;
  logic mf_advance;
  logic regen_advance;
  logic ranker_enable;
  logic builder_enable;
  logic read_valid;
  logic [8:0] read_chip;
  logic e0_valid;
  logic e1_valid;
  logic e2_valid;
  logic [8:0] e2_chip;
  logic regen_enable;
  logic regen_present_new;
  logic regen_present_old;
  logic [4:0] regen_symbol;
  logic step_valid;
  logic [2:0] step_offset;
  logic step_cross;
  logic [MF_MACS-1:0] step_present;
  logic step_shift;
  logic step_decide;
  logic [4:0] step_symbol;
  logic window_shift;
  logic [3:0] pass_code;
  logic last_pass;
  logic special;
  logic [4:0] special_index;
  logic last_loaded;

  sic_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .tap_valid         (tap_valid),
    .tap_ready         (tap_ready),
    .tap_data          (tap_data),
    .tap_last          (tap_last),
    .chan_write        (chan_write),
    .chan_bank         (chan_bank),
    .chan_addr         (chan_addr),
    .chan_wdata        (chan_wdata),
    .tap_fire          (tap_fire),
    .tap_first         (tap_first),
    .tap_word          (tap_word),
    .pending_cfg       (pending_cfg),
    .cfg_wanted        (cfg_wanted),
    .active_cfg        (active_cfg),
    .accept            (accept),
    .field_start       (field_start),
    .field_end         (field_end),
    .field_error       (field_error),
    .sort_start        (sort_start),
    .sort_done         (sort_done),
    .order             (order),
    .order_count       (order_count),
    .build_start       (build_start),
    .build_code        (build_code),
    .build_user        (build_user),
    .build_done        (build_done),
    .build_buffer      (build_buffer),
    .mf_buffer         (mf_buffer),
    .align             (align),
    .aligned           (&store_aligned),
    .mf_advance        (mf_advance),
    .regen_advance     (regen_advance),
    .ranker_enable     (ranker_enable),
    .builder_enable    (builder_enable),
    .read_valid        (read_valid),
    .read_chip         (read_chip),
    .e0_valid          (e0_valid),
    .e1_valid          (e1_valid),
    .e2_valid          (e2_valid),
    .e2_chip           (e2_chip),
    .regen_enable      (regen_enable),
    .regen_present_new (regen_present_new),
    .regen_present_old (regen_present_old),
    .regen_symbol      (regen_symbol),
    .step_valid        (step_valid),
    .step_offset       (step_offset),
    .step_cross        (step_cross),
    .step_present      (step_present),
    .step_shift        (step_shift),
    .step_decide       (step_decide),
    .step_symbol       (step_symbol),
    .window_shift      (window_shift),
    .pass_code         (pass_code),
    .last_pass         (last_pass),
    .special           (special),
    .special_index     (special_index),
    .last_loaded       (last_loaded),
    .sym_fire          (sym_valid && sym_ready),
    .stat_fields       (stat_fields),
    .stat_field_err    (stat_field_err),
    .stat_tap_err      (stat_tap_err),
    .stat_state        (stat_state)
  );

  // RANKER
  logic ranker_clk;

  sic_clock_gate u_ranker_gate (
    .clk         (core_clk),
    .enable      (ranker_enable),
    .test_enable (scan_en),
    .gclk        (ranker_clk)
  );

  sic_ranker u_ranker (
    .clk         (ranker_clk),
    .rst_n       (core_rst_sync_n),
    .tap_fire    (tap_fire),
    .tap_first   (tap_first),
    .tap_data    (tap_word),
    .code_en     (active_cfg.code_en),
    .code_map    (active_cfg.code_map),
    .sort_start  (sort_start),
    .sort_done   (sort_done),
    .order       (order),
    .order_count (order_count)
  );

  // SIGNATURE BUILDER AND CHANNEL BANK
  logic builder_clk;
  logic chan_rd_en;
  logic [8:0] chan_rd_addr;
  logic [1:0][31:0] chan_rdata;
  logic sig_we;
  logic [1:0] sig_antenna;
  logic [SIGNATURE_CHIPS*16-1:0] sig_data;

  sic_clock_gate u_builder_gate (
    .clk         (core_clk),
    .enable      (builder_enable),
    .test_enable (scan_en),
    .gclk        (builder_clk)
  );

  sic_signature_builder u_builder (
    .clk          (builder_clk),
    .rst_n        (core_rst_sync_n),
    .start        (build_start),
    .code         (build_code),
    .user         (build_user),
    .scramble     (active_cfg.scramble),
    .sig_shift    (active_cfg.sig_shift),
    .chan_rd_en   (chan_rd_en),
    .chan_rd_addr (chan_rd_addr),
    .chan_rdata0  (chan_rdata[0]),
    .chan_rdata1  (chan_rdata[1]),
    .sig_we       (sig_we),
    .sig_antenna  (sig_antenna),
    .sig_data     (sig_data),
    .done         (build_done)
  );

  sic_sram u_chan_b0 (
    .clk   (core_clk),
    .cs    ((chan_write && !chan_bank) || (chan_rd_en && !chan_rd_addr[8])),
    .we    (chan_write),
    .addr  (chan_write ? chan_addr : chan_rd_addr[7:0]),
    .wdata (chan_wdata),
    .rdata (chan_rdata[0])
  );

  sic_sram u_chan_b1 (
    .clk   (core_clk),
    .cs    ((chan_write && chan_bank) || (chan_rd_en && chan_rd_addr[8])),
    .we    (chan_write),
    .addr  (chan_write ? chan_addr : chan_rd_addr[7:0]),
    .wdata (chan_wdata),
    .rdata (chan_rdata[1])
  );

  // LOADER
  logic load_valid;
  logic [8:0] load_chip;
  logic [127:0] load_data;

  sic_loader u_loader (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .chip_valid  (chip_valid),
    .chip_ready  (chip_ready),
    .chip_data   (chip_data),
    .chip_last   (chip_last),
    .accept      (accept),
    .load_valid  (load_valid),
    .load_chip   (load_chip),
    .load_data   (load_data),
    .field_start (field_start),
    .field_end   (field_end),
    .field_error (field_error)
  );

  // RESIDUAL BANKS AND SIGNATURE STORES
  logic [1:0] regen_decision_new;
  logic [1:0] regen_decision_old;
  logic [3:0][31:0] residual;
  logic [3:0][15:0] current_new;
  logic [3:0][15:0] current_old;
  logic [3:0][15:0] previous_new;
  logic [3:0][15:0] previous_old;
  logic [3:0][15:0] regen_new;
  logic [3:0][15:0] regen_old;
  logic [3:0][1:0] res_cs;
  logic [3:0][1:0] res_we;
  logic [3:0][1:0][7:0] res_addr;
  logic [3:0][1:0][31:0] res_wdata;
  logic [3:0][1:0][31:0] res_rdata;

  sic_bank_port u_bank_a0 (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .load_valid          (load_valid),
    .load_chip           (load_chip),
    .load_data           (load_data[31:0]),
    .read_valid          (read_valid),
    .read_chip           (read_chip),
    .e0_valid            (e0_valid),
    .e1_valid            (e1_valid),
    .e2_valid            (e2_valid),
    .e2_chip             (e2_chip),
    .regen_enable        (regen_enable),
    .regen_present_new   (regen_present_new),
    .regen_present_old   (regen_present_old),
    .regen_signature_new (regen_new[0]),
    .regen_signature_old (regen_old[0]),
    .regen_decision_new  (regen_decision_new),
    .regen_decision_old  (regen_decision_old),
    .regen_shift         (active_cfg.regen_shift),
    .mem_cs              (res_cs[0]),
    .mem_we              (res_we[0]),
    .mem_addr            (res_addr[0]),
    .mem_wdata           (res_wdata[0]),
    .mem_rdata           (res_rdata[0]),
    .residual            (residual[0])
  );

  sic_bank_port u_bank_a1 (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .load_valid          (load_valid),
    .load_chip           (load_chip),
    .load_data           (load_data[63:32]),
    .read_valid          (read_valid),
    .read_chip           (read_chip),
    .e0_valid            (e0_valid),
    .e1_valid            (e1_valid),
    .e2_valid            (e2_valid),
    .e2_chip             (e2_chip),
    .regen_enable        (regen_enable),
    .regen_present_new   (regen_present_new),
    .regen_present_old   (regen_present_old),
    .regen_signature_new (regen_new[1]),
    .regen_signature_old (regen_old[1]),
    .regen_decision_new  (regen_decision_new),
    .regen_decision_old  (regen_decision_old),
    .regen_shift         (active_cfg.regen_shift),
    .mem_cs              (res_cs[1]),
    .mem_we              (res_we[1]),
    .mem_addr            (res_addr[1]),
    .mem_wdata           (res_wdata[1]),
    .mem_rdata           (res_rdata[1]),
    .residual            (residual[1])
  );

  sic_bank_port u_bank_a2 (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .load_valid          (load_valid),
    .load_chip           (load_chip),
    .load_data           (load_data[95:64]),
    .read_valid          (read_valid),
    .read_chip           (read_chip),
    .e0_valid            (e0_valid),
    .e1_valid            (e1_valid),
    .e2_valid            (e2_valid),
    .e2_chip             (e2_chip),
    .regen_enable        (regen_enable),
    .regen_present_new   (regen_present_new),
    .regen_present_old   (regen_present_old),
    .regen_signature_new (regen_new[2]),
    .regen_signature_old (regen_old[2]),
    .regen_decision_new  (regen_decision_new),
    .regen_decision_old  (regen_decision_old),
    .regen_shift         (active_cfg.regen_shift),
    .mem_cs              (res_cs[2]),
    .mem_we              (res_we[2]),
    .mem_addr            (res_addr[2]),
    .mem_wdata           (res_wdata[2]),
    .mem_rdata           (res_rdata[2]),
    .residual            (residual[2])
  );

  sic_bank_port u_bank_a3 (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .load_valid          (load_valid),
    .load_chip           (load_chip),
    .load_data           (load_data[127:96]),
    .read_valid          (read_valid),
    .read_chip           (read_chip),
    .e0_valid            (e0_valid),
    .e1_valid            (e1_valid),
    .e2_valid            (e2_valid),
    .e2_chip             (e2_chip),
    .regen_enable        (regen_enable),
    .regen_present_new   (regen_present_new),
    .regen_present_old   (regen_present_old),
    .regen_signature_new (regen_new[3]),
    .regen_signature_old (regen_old[3]),
    .regen_decision_new  (regen_decision_new),
    .regen_decision_old  (regen_decision_old),
    .regen_shift         (active_cfg.regen_shift),
    .mem_cs              (res_cs[3]),
    .mem_we              (res_we[3]),
    .mem_addr            (res_addr[3]),
    .mem_wdata           (res_wdata[3]),
    .mem_rdata           (res_rdata[3]),
    .residual            (residual[3])
  );

  sic_sram u_res_a0_b0 (
    .clk   (core_clk),
    .cs    (res_cs[0][0]),
    .we    (res_we[0][0]),
    .addr  (res_addr[0][0]),
    .wdata (res_wdata[0][0]),
    .rdata (res_rdata[0][0])
  );

  sic_sram u_res_a0_b1 (
    .clk   (core_clk),
    .cs    (res_cs[0][1]),
    .we    (res_we[0][1]),
    .addr  (res_addr[0][1]),
    .wdata (res_wdata[0][1]),
    .rdata (res_rdata[0][1])
  );

  sic_sram u_res_a1_b0 (
    .clk   (core_clk),
    .cs    (res_cs[1][0]),
    .we    (res_we[1][0]),
    .addr  (res_addr[1][0]),
    .wdata (res_wdata[1][0]),
    .rdata (res_rdata[1][0])
  );

  sic_sram u_res_a1_b1 (
    .clk   (core_clk),
    .cs    (res_cs[1][1]),
    .we    (res_we[1][1]),
    .addr  (res_addr[1][1]),
    .wdata (res_wdata[1][1]),
    .rdata (res_rdata[1][1])
  );

  sic_sram u_res_a2_b0 (
    .clk   (core_clk),
    .cs    (res_cs[2][0]),
    .we    (res_we[2][0]),
    .addr  (res_addr[2][0]),
    .wdata (res_wdata[2][0]),
    .rdata (res_rdata[2][0])
  );

  sic_sram u_res_a2_b1 (
    .clk   (core_clk),
    .cs    (res_cs[2][1]),
    .we    (res_we[2][1]),
    .addr  (res_addr[2][1]),
    .wdata (res_wdata[2][1]),
    .rdata (res_rdata[2][1])
  );

  sic_sram u_res_a3_b0 (
    .clk   (core_clk),
    .cs    (res_cs[3][0]),
    .we    (res_we[3][0]),
    .addr  (res_addr[3][0]),
    .wdata (res_wdata[3][0]),
    .rdata (res_rdata[3][0])
  );

  sic_sram u_res_a3_b1 (
    .clk   (core_clk),
    .cs    (res_cs[3][1]),
    .we    (res_we[3][1]),
    .addr  (res_addr[3][1]),
    .wdata (res_wdata[3][1]),
    .rdata (res_rdata[3][1])
  );

  sic_signature_store u_sig_a0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .write           (sig_we && sig_antenna == 2'd0),
    .write_buffer    (build_buffer),
    .write_data      (sig_data),
    .mf_buffer       (mf_buffer),
    .mf_advance      (mf_advance),
    .regen_advance   (regen_advance),
    .align           (align),
    .aligned         (store_aligned[0]),
    .mf_current_new  (current_new[0]),
    .mf_current_old  (current_old[0]),
    .mf_previous_new (previous_new[0]),
    .mf_previous_old (previous_old[0]),
    .regen_new       (regen_new[0]),
    .regen_old       (regen_old[0])
  );

  sic_signature_store u_sig_a1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .write           (sig_we && sig_antenna == 2'd1),
    .write_buffer    (build_buffer),
    .write_data      (sig_data),
    .mf_buffer       (mf_buffer),
    .mf_advance      (mf_advance),
    .regen_advance   (regen_advance),
    .align           (align),
    .aligned         (store_aligned[1]),
    .mf_current_new  (current_new[1]),
    .mf_current_old  (current_old[1]),
    .mf_previous_new (previous_new[1]),
    .mf_previous_old (previous_old[1]),
    .regen_new       (regen_new[1]),
    .regen_old       (regen_old[1])
  );

  sic_signature_store u_sig_a2 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .write           (sig_we && sig_antenna == 2'd2),
    .write_buffer    (build_buffer),
    .write_data      (sig_data),
    .mf_buffer       (mf_buffer),
    .mf_advance      (mf_advance),
    .regen_advance   (regen_advance),
    .align           (align),
    .aligned         (store_aligned[2]),
    .mf_current_new  (current_new[2]),
    .mf_current_old  (current_old[2]),
    .mf_previous_new (previous_new[2]),
    .mf_previous_old (previous_old[2]),
    .regen_new       (regen_new[2]),
    .regen_old       (regen_old[2])
  );

  sic_signature_store u_sig_a3 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .write           (sig_we && sig_antenna == 2'd3),
    .write_buffer    (build_buffer),
    .write_data      (sig_data),
    .mf_buffer       (mf_buffer),
    .mf_advance      (mf_advance),
    .regen_advance   (regen_advance),
    .align           (align),
    .aligned         (store_aligned[3]),
    .mf_current_new  (current_new[3]),
    .mf_current_old  (current_old[3]),
    .mf_previous_new (previous_new[3]),
    .mf_previous_old (previous_old[3]),
    .regen_new       (regen_new[3]),
    .regen_old       (regen_old[3])
  );

  // MATCHED FILTER AND DECISION
  logic decide;
  logic [4:0] decide_symbol;
  logic [31:0] symbol_i;
  logic [31:0] symbol_q;

  sic_matched_filter u_mf (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .residual      (residual),
    .window_shift  (window_shift),
    .current_new   (current_new),
    .current_old   (current_old),
    .previous_new  (previous_new),
    .previous_old  (previous_old),
    .step_valid    (step_valid),
    .step_offset   (step_offset),
    .step_cross    (step_cross),
    .step_present  (step_present),
    .step_shift    (step_shift),
    .step_decide   (step_decide),
    .step_symbol   (step_symbol),
    .decide        (decide),
    .decide_symbol (decide_symbol),
    .symbol_i      (symbol_i),
    .symbol_q      (symbol_q)
  );

  sic_decision u_decision (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .decide             (decide),
    .decide_symbol      (decide_symbol),
    .symbol_i           (symbol_i),
    .symbol_q           (symbol_q),
    .soft_shift         (active_cfg.soft_shift),
    .pass_code          (pass_code),
    .last_pass          (last_pass),
    .special            (special),
    .special_index      (special_index),
    .regen_symbol       (regen_symbol),
    .regen_decision_new (regen_decision_new),
    .regen_decision_old (regen_decision_old),
    .sym_valid          (sym_valid),
    .sym_ready          (sym_ready),
    .sym_i              (sym_i),
    .sym_q              (sym_q),
    .sym_code           (sym_code),
    .sym_index          (sym_index),
    .sym_last           (sym_last),
    .last_loaded        (last_loaded)
  );

  // DECISION LATENCY
  // Chip 16s + 30 of every symbol s is even, at address 8s + 15 of bank 0.
  logic last_chip_read;
  assign last_chip_read = res_cs[0][0] && !res_we[0][0] && res_addr[0][0][2:0] == 3'd7 && res_addr[0][0] >= 8'd15;

  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
    decide |-> ($past(last_chip_read, 1) && $past(res_addr[0][0][7:3], 1) == decide_symbol + 5'd1)
            || ($past(last_chip_read, 2) && $past(res_addr[0][0][7:3], 2) == decide_symbol + 5'd1)
            || ($past(last_chip_read, 3) && $past(res_addr[0][0][7:3], 3) == decide_symbol + 5'd1)
            || ($past(last_chip_read, 4) && $past(res_addr[0][0][7:3], 4) == decide_symbol + 5'd1)
            || ($past(last_chip_read, 5) && $past(res_addr[0][0][7:3], 5) == decide_symbol + 5'd1)
            || ($past(last_chip_read, 6) && $past(res_addr[0][0][7:3], 6) == decide_symbol + 5'd1));

  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
    $past(last_chip_read, 6) |-> decide || $past(decide, 1) || $past(decide, 2) || $past(decide, 3) || $past(decide, 4) || $past(decide, 5));

endmodule
