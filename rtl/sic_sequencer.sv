// Field and pass control of the SIC detector.
module sic_sequencer
  import sic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // tap stream and channel bank writes
  input  logic                 tap_valid,
  output logic                 tap_ready,
  input  logic [23:0]          tap_data,
  input  logic                 tap_last,
  output logic                 chan_write,
  output logic                 chan_bank,
  output logic [7:0]           chan_addr,
  output logic [31:0]          chan_wdata,
  output logic                 tap_fire,           // to the ranker, one cycle after the beat
  output logic                 tap_first,
  output logic [23:0]          tap_word,

  // configuration
  input  sic_cfg_t             pending_cfg,
  input  logic                 cfg_wanted,
  output sic_cfg_t             active_cfg,

  // loader
  output logic                 accept,
  input  logic                 field_start,
  input  logic                 field_end,
  input  logic                 field_error,

  // ranker
  output logic                 sort_start,
  input  logic                 sort_done,
  input  logic [63:0]          order,
  input  logic [4:0]           order_count,

  // signature builder and stores
  output logic                 build_start,
  output logic [3:0]           build_code,
  output logic [2:0]           build_user,
  input  logic                 build_done,
  output logic                 build_buffer,
  output logic                 mf_buffer,
  output logic                 align,
  input  logic                 aligned,
  output logic                 mf_advance,
  output logic                 regen_advance,
  output logic                 ranker_enable,
  output logic                 builder_enable,

  // pass pipeline to the bank ports
  output logic                 read_valid,
  output logic [8:0]           read_chip,
  output logic                 e0_valid,
  output logic                 e1_valid,
  output logic                 e2_valid,
  output logic [8:0]           e2_chip,
  output logic                 regen_enable,
  output logic                 regen_present_new,
  output logic                 regen_present_old,
  output logic [4:0]           regen_symbol,

  // matched filter step, E2 stage
  output logic                 step_valid,
  output logic [2:0]           step_offset,
  output logic                 step_cross,
  output logic [MF_MACS-1:0]   step_present,
  output logic                 step_shift,
  output logic                 step_decide,
  output logic [4:0]           step_symbol,
  output logic                 window_shift,

  // decision and output
  output logic [3:0]           pass_code,
  output logic                 last_pass,
  output logic                 special,
  output logic [4:0]           special_index,
  input  logic                 last_loaded,
  input  logic                 sym_fire,

  // status
  output logic [15:0]          stat_fields,
  output logic [7:0]           stat_field_err,
  output logic [7:0]           stat_tap_err,
  output logic [4:0]           stat_state
);

  localparam int DRAIN_CYCLES = 8;                // last issue to the last decision
  localparam int CAPACITY = OUTPUT_QUEUE + 1;
  localparam logic [8:0] LAST_CHIP = 9'(FIELD_CHIPS - 1);

  typedef enum logic [2:0] {
    IDLE,
    RANK,
    BUILD,
    BUILD_WAIT,
    PASS,
    DRAIN,
    SPECIAL,
    FINISH
  } state_t;

  // TAP SET ACCOUNTING
  logic set_valid;
  logic [1:0] served;
  logic [9:0] tap_count;
  logic tap_accept;
  logic tap_end;
  logic tap_good;
  logic served_now;
  logic detecting;
  logic set_valid_next;
  logic [1:0] served_next;
  logic detecting_next;

  assign tap_accept = tap_valid && tap_ready;
  assign tap_end = tap_accept && tap_last;
  assign tap_good = tap_count == 10'(TAP_WORDS - 1);
  assign served_now = last_loaded;

  always_comb begin
    set_valid_next = set_valid;
    served_next = served;
    if (tap_accept && tap_count == 10'd0) begin
      set_valid_next = 1'b0;
    end
    if (tap_end) begin
      set_valid_next = tap_good;
      served_next = 2'd0;
    end
    if (served_now) begin
      served_next = served + 2'd1;
    end
  end

  assign detecting_next = (detecting || field_end) && !served_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      served <= '0;
      detecting <= 1'b0;
      tap_ready <= 1'b0;
      tap_count <= '0;
      chan_write <= 1'b0;
      chan_bank <= 1'b0;
      chan_addr <= '0;
      tap_fire <= 1'b0;
      tap_first <= 1'b0;
      stat_tap_err <= '0;
    end else begin
      set_valid <= set_valid_next;
      served <= served_next;
      detecting <= detecting_next;
      tap_ready <= !detecting_next && (!set_valid_next || served_next == 2'd2);
      chan_write <= tap_accept && tap_count < 10'(TAP_WORDS);
      tap_fire <= tap_accept && tap_count < 10'(TAP_WORDS);
      tap_first <= tap_accept && tap_count == 10'd0;
      if (tap_accept) begin
        chan_bank <= tap_count[5];
        chan_addr <= {tap_count[8:6], tap_count[4], tap_count[3:0]};
      end
      if (tap_end) begin
        tap_count <= '0;
      end else if (tap_accept && tap_count != 10'(TAP_WORDS)) begin
        tap_count <= tap_count + 10'd1;
      end
      if (tap_end && !tap_good) begin
        stat_tap_err <= stat_tap_err + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tap_accept) begin
      tap_word <= tap_data;
      chan_wdata <= {8'h00, tap_data};
    end
  end

  assign accept = set_valid && served != 2'd2 && !cfg_wanted && !detecting;

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_cfg <= '{code_en: '0, code_map: '0, scramble: '0, sig_shift: 4'd5, regen_shift: 4'd5, soft_shift: 5'd8};
    end else if (field_start && served == 2'd0) begin
      active_cfg <= pending_cfg;
    end
  end

  // FIELD AND PASS STATE
  state_t state;
  logic [4:0] pass;
  logic [4:0] pass_total;
  logic built;
  logic [3:0] drain;
  logic [1:0] reserved;
  logic issue;
  logic reserve;

  // step counters: product 8 * chip_first + offset goes to MAC 0
  logic [8:0] chip_first;
  logic [2:0] offset;
  logic [3:0] top_slot;
  logic step_read;
  logic [8:0] step_chip;
  logic crossing;
  logic last_step;
  logic [MF_MACS-1:0] present;
  logic decide_low;
  logic decide_high;
  logic decide_now;
  logic [8:0] decide_chip;

  assign top_slot = {1'b0, offset} + 4'(MF_MACS - 1);
  assign crossing = top_slot[3] && chip_first != LAST_CHIP;
  assign step_read = offset == 3'd0 || crossing;
  assign step_chip = (offset == 3'd0) ? chip_first : chip_first + 9'd1;
  assign last_step = chip_first == LAST_CHIP && top_slot >= 4'd7;

  for (genvar j = 0; j < MF_MACS; j++) begin : g_present
    logic [3:0] slot;
    logic [8:0] chip;
    assign slot = {1'b0, offset} + 4'(j);
    assign chip = chip_first + 9'(slot[3]);
    assign present[j] = (slot[3] ? crossing : 1'b1) && (slot[2] ? chip < 9'(DATA_CHIPS) : chip >= 9'd16 && chip[3:0] != 4'd15);
  end

  // the older half of a chip 16s + 14 completes symbol s - 1
  assign decide_low = offset <= 3'd3 && {1'b0, offset} + 4'(MF_MACS - 1) >= 4'd3;
  assign decide_high = crossing && top_slot >= 4'd11;
  assign decide_chip = decide_high ? chip_first + 9'd1 : chip_first;
  assign decide_now = (decide_low || decide_high) && decide_chip[3:0] == 4'd14 && decide_chip >= 9'd30;

  assign issue = state == PASS && reserved != 2'(CAPACITY);
  assign reserve = (issue && decide_now) || (state == SPECIAL && reserved != 2'(CAPACITY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= '0;
      pass_total <= '0;
      built <= 1'b0;
      drain <= '0;
      reserved <= '0;
      chip_first <= '0;
      offset <= '0;
      sort_start <= 1'b0;
      build_start <= 1'b0;
      build_code <= '0;
      build_user <= '0;
      build_buffer <= 1'b1;
      mf_buffer <= 1'b0;
      regen_enable <= 1'b0;
      pass_code <= '0;
      last_pass <= 1'b0;
      special <= 1'b0;
      special_index <= '0;
      stat_fields <= '0;
      stat_field_err <= '0;
    end else begin
      sort_start <= 1'b0;
      build_start <= 1'b0;
      special <= 1'b0;
      reserved <= reserved + (reserve ? 2'd1 : 2'd0) - (sym_fire ? 2'd1 : 2'd0);
      if (build_done) begin
        built <= 1'b1;
      end
      if (served_now) begin
        stat_fields <= stat_fields + 16'd1;
      end
      case (state)
        IDLE: begin
          if (field_end && field_error) begin
            stat_field_err <= stat_field_err + 8'd1;
            special_index <= ERROR_INDEX;
            state <= SPECIAL;
          end else if (field_end) begin
            sort_start <= 1'b1;
            state <= RANK;
          end
        end
        RANK: begin
          if (sort_done) begin
            pass <= '0;
            pass_total <= order_count;
            if (order_count == 5'd0) begin
              special_index <= EMPTY_INDEX;
              state <= SPECIAL;
            end else begin
              state <= BUILD;
            end
          end
        end
        BUILD: begin
          build_start <= 1'b1;
          build_code <= order[4*pass[3:0] +: 4];
          build_user <= active_cfg.code_map[3*order[4*pass[3:0] +: 4] +: 3];
          build_buffer <= !mf_buffer;
          built <= 1'b0;
          state <= BUILD_WAIT;
        end
        BUILD_WAIT: begin
          if (built && aligned) begin
            mf_buffer <= build_buffer;
            regen_enable <= pass != 5'd0;
            pass_code <= build_code;
            last_pass <= pass + 5'd1 == pass_total;
            chip_first <= '0;
            offset <= '0;
            state <= PASS;
          end
        end
        PASS: begin
          if (issue) begin
            {chip_first, offset} <= {chip_first, offset} + 12'(MF_MACS);
            if (last_step) begin
              drain <= 4'(DRAIN_CYCLES);
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          drain <= drain - 4'd1;
          if (drain == 4'd1) begin
            if (last_pass) begin
              state <= FINISH;
            end else begin
              pass <= pass + 5'd1;
              state <= BUILD;
            end
          end
        end
        SPECIAL: begin
          if (reserved != 2'(CAPACITY)) begin
            special <= 1'b1;
            state <= FINISH;
          end
        end
        FINISH: begin
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // The last beat can be loaded while the last pass still drains.
      if (served_now) begin
        state <= IDLE;
      end
    end
  end

  // PIPELINE TO THE BANKS AND THE MATCHED FILTER
  typedef struct packed {
    logic                 valid;
    logic                 read;
    logic [8:0]           chip;
    logic [2:0]           offset;
    logic                 crossing;
    logic [MF_MACS-1:0]   present;
    logic                 shift;
    logic                 decide;
    logic [4:0]           symbol;
  } step_t;

  step_t issued;
  step_t stage_read;
  step_t stage_e0;
  step_t stage_e1;
  step_t stage_e2;

  always_comb begin
    issued.valid = issue;
    issued.read = issue && step_read;
    issued.chip = step_chip;
    issued.offset = offset;
    issued.crossing = crossing;
    issued.present = present;
    issued.shift = step_read && step_chip[3:0] == 4'd0;
    issued.decide = decide_now;
    issued.symbol = decide_chip[8:4] - 5'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read <= '0;
      stage_e0 <= '0;
      stage_e1 <= '0;
      stage_e2 <= '0;
    end else begin
      stage_read <= issued;
      stage_e0 <= stage_read;
      stage_e1 <= stage_e0;
      stage_e2 <= stage_e1;
    end
  end

  assign read_valid = stage_read.read;
  assign read_chip = stage_read.chip;
  assign regen_advance = stage_read.read;
  assign regen_symbol = stage_read.chip[8:4];
  assign regen_present_new = stage_read.chip < 9'(DATA_CHIPS);
  assign regen_present_old = stage_read.chip >= 9'd16 && stage_read.chip[3:0] != 4'd15;
  assign e0_valid = stage_e0.read;
  assign e1_valid = stage_e1.read;
  assign mf_advance = stage_e1.read && stage_e1.chip != 9'd0;
  assign window_shift = stage_e1.read;
  assign e2_valid = stage_e2.read;
  assign e2_chip = stage_e2.chip;
  assign step_valid = stage_e2.valid;
  assign step_offset = stage_e2.offset;
  assign step_cross = stage_e2.crossing;
  assign step_present = stage_e2.present;
  assign step_shift = stage_e2.shift;
  assign step_decide = stage_e2.decide;
  assign step_symbol = stage_e2.symbol;

  assign align = state == BUILD_WAIT;

  // CLOCK ENABLES OF THE IDLE UNITS
  assign ranker_enable = state == IDLE || state == RANK;
  assign builder_enable = state == BUILD || state == BUILD_WAIT;

  // STATUS
  assign stat_state = {detecting, served, set_valid, cfg_wanted};

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(served_now && !detecting));
  assert property (@(posedge clk) disable iff (!rst_n) !(sym_fire && reserved == 2'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(tap_ready && accept));

endmodule
