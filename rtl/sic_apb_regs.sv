// APB register file and the configuration and status crossings to the core.
module sic_apb_regs
  import sic_pkg::*;
(
  input  logic            apb_clk,
  input  logic            apb_rst_n,
  input  logic            psel,
  input  logic            penable,
  input  logic            pwrite,
  input  logic [11:0]     paddr,
  input  logic [31:0]     pwdata,
  output logic [31:0]     prdata,
  output logic            pready,
  output logic            pslverr,
  input  logic            core_clk,
  input  logic            core_rst_n,
  output sic_cfg_t        pending_cfg,
  output logic            cfg_wanted,
  input  logic [15:0]     stat_fields,
  input  logic [7:0]      stat_field_err,
  input  logic [7:0]      stat_tap_err,
  input  logic [4:0]      stat_state
);

  // REGISTER MAP

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CODE_EN = 10'h002;
  localparam logic [9:0] WORD_CODE_MAP0 = 10'h003;
  localparam logic [9:0] WORD_CODE_MAP1 = 10'h004;
  localparam logic [9:0] WORD_SCRAMBLE = 10'h005;
  localparam logic [9:0] WORD_SHIFTS = 10'h006;
  localparam logic [9:0] WORD_COMMIT = 10'h007;
  localparam logic [9:0] WORD_STATUS = 10'h008;
  localparam logic [9:0] WORD_STATE = 10'h009;

  localparam logic [31:0] BLOCK_ID = 32'h5349_4301;

  localparam sic_cfg_t RESET_CFG = '{
    code_en: 16'h0000,
    code_map: 48'h0,
    scramble: 16'h0000,
    sig_shift: 4'd5,
    regen_shift: 4'd5,
    soft_shift: 5'd8
  };

  // CROSSING SIGNALS

  logic     cfg_req;            // apb_clk
  logic     cfg_req_core;       // core_clk
  logic     cfg_ack;            // core_clk
  logic     cfg_ack_apb;        // apb_clk
  logic     wanted_apb;         // apb_clk
  logic     core_reset_active;  // core_clk, high while the core is in reset
  logic     core_in_reset;      // apb_clk
  logic     stat_req;           // core_clk
  logic     stat_req_apb;       // apb_clk
  logic     stat_ack;           // apb_clk
  logic     stat_ack_core;      // core_clk
  sic_cfg_t cfg_held;           // apb_clk, held from request to acknowledge
  logic [36:0] stat_held;       // core_clk, held from request to acknowledge

  // APB DOMAIN SYNCHRONIZERS

  sic_sync u_sync_cfg_ack (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_apb)
  );

  sic_sync u_sync_wanted (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (cfg_wanted),
    .q     (wanted_apb)
  );

  // The synchronizer resets to 0, so the inverted reset reads "core running"
  // for the first two cycles after an APB reset and those accesses complete.
  assign core_reset_active = !core_rst_n;

  sic_sync u_sync_core_reset (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_reset_active),
    .q     (core_in_reset)
  );

  sic_sync u_sync_stat_req (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (stat_req),
    .q     (stat_req_apb)
  );

  // PROGRAMMABLE REGISTERS

  logic [15:0] code_en;
  logic [23:0] code_map0;
  logic [23:0] code_map1;
  logic [15:0] scramble;
  logic [3:0]  sig_shift;
  logic [3:0]  regen_shift;
  logic [4:0]  soft_shift;

  // ACCESS DECODE

  logic [9:0]  word;
  logic        access;
  logic        mapped;
  logic        needs_core;
  logic        access_error;
  logic        commit_access;
  logic        commit_blocked;
  logic        respond;
  logic        write_ok;
  logic        commit_go;
  logic        transfer_open;
  logic        send_ready;     // low in the first cycle after the APB reset
  logic [31:0] read_value;
  logic [36:0] status;

  assign word = paddr[11:2];
  assign access = psel & !pready;
  assign mapped = (word == WORD_ID) | ((word >= WORD_CODE_EN) & (word <= WORD_STATE));
  assign needs_core = (word == WORD_COMMIT) | (word == WORD_STATUS);
  assign access_error = !mapped | (needs_core & core_in_reset);
  assign commit_access = access & pwrite & (word == WORD_COMMIT) & !access_error;
  assign commit_blocked = commit_access & (transfer_open | !send_ready);
  assign respond = access & !commit_blocked;
  assign write_ok = respond & pwrite & !access_error;
  assign commit_go = commit_access & !transfer_open & send_ready;

  always_comb begin
    case (word)
      WORD_ID:        read_value = BLOCK_ID;
      WORD_CODE_EN:   read_value = {16'd0, code_en};
      WORD_CODE_MAP0: read_value = {8'd0, code_map0};
      WORD_CODE_MAP1: read_value = {8'd0, code_map1};
      WORD_SCRAMBLE:  read_value = {16'd0, scramble};
      WORD_SHIFTS:    read_value = {11'd0, soft_shift, 4'd0, regen_shift, 4'd0, sig_shift};
      WORD_COMMIT:    read_value = {31'd0, transfer_open};
      WORD_STATUS:    read_value = status[31:0];
      WORD_STATE:     read_value = {27'd0, status[36:32]};
      default:        read_value = 32'd0;
    endcase
  end

  // APB RESPONSE

  // The response is registered in the setup cycle, so every access but a
  // blocked commit completes in its first access cycle. An access that began
  // while the domain was in reset is answered once the reset is released.
  // penable is not needed for either.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (respond) begin
      pready <= 1'b1;
      pslverr <= access_error;
      prdata <= (pwrite | access_error) ? 32'd0 : read_value;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      code_en <= RESET_CFG.code_en;
      code_map0 <= RESET_CFG.code_map[23:0];
      code_map1 <= RESET_CFG.code_map[47:24];
      scramble <= RESET_CFG.scramble;
      sig_shift <= RESET_CFG.sig_shift;
      regen_shift <= RESET_CFG.regen_shift;
      soft_shift <= RESET_CFG.soft_shift;
    end else if (write_ok) begin
      case (word)
        WORD_CODE_EN: begin
          code_en <= pwdata[15:0];
        end
        WORD_CODE_MAP0: begin
          code_map0 <= pwdata[23:0];
        end
        WORD_CODE_MAP1: begin
          code_map1 <= pwdata[23:0];
        end
        WORD_SCRAMBLE: begin
          scramble <= pwdata[15:0];
        end
        WORD_SHIFTS: begin
          sig_shift <= pwdata[3:0];
          regen_shift <= pwdata[11:8];
          soft_shift <= pwdata[20:16];
        end
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION SEND

  // A transfer stays open until the acknowledge is seen low again. A commit
  // or the send after an APB reset loads the held copy from the registers,
  // and a send for configuration wanted repeats the held copy unchanged.
  // The held copy is clocked during reset, so its load waits for send_ready.
  logic send_owed;   // one send after the APB reset
  logic closing;
  logic send_load;
  logic send_start;

  assign transfer_open = cfg_req | closing;
  assign send_load = send_ready & !transfer_open & (commit_go | send_owed);
  assign send_start = send_ready & !transfer_open & (commit_go | send_owed | wanted_apb);

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      send_ready <= 1'b0;
      cfg_req <= 1'b0;
      closing <= 1'b0;
      send_owed <= 1'b1;
    end else begin
      send_ready <= 1'b1;
      if (send_start) begin
        cfg_req <= 1'b1;
        send_owed <= 1'b0;
      end else if (cfg_req & cfg_ack_apb) begin
        cfg_req <= 1'b0;
        closing <= 1'b1;
      end else if (closing & !cfg_ack_apb) begin
        closing <= 1'b0;
      end
    end
  end

  // The held copy has no reset: an APB reset during a transfer must not
  // change data that the core may be sampling.
  always_ff @(posedge apb_clk) begin
    if (send_load) begin
      cfg_held <= '{
        code_en: code_en,
        code_map: {code_map1, code_map0},
        scramble: scramble,
        sig_shift: sig_shift,
        regen_shift: regen_shift,
        soft_shift: soft_shift
      };
    end
  end

  // STATUS RECEIVE

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      stat_ack <= 1'b0;
      status <= '0;
    end else begin
      stat_ack <= stat_req_apb;
      if (stat_req_apb & !stat_ack) begin
        status <= stat_held;
      end
    end
  end

  // CORE DOMAIN SYNCHRONIZERS

  sic_sync u_sync_cfg_req (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_core)
  );

  sic_sync u_sync_stat_ack (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (stat_ack),
    .q     (stat_ack_core)
  );

  // CONFIGURATION RECEIVE

  logic cfg_take;

  assign cfg_take = cfg_req_core & !cfg_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_wanted <= 1'b1;
      pending_cfg <= RESET_CFG;
    end else begin
      cfg_ack <= cfg_req_core;
      if (cfg_take) begin
        cfg_wanted <= 1'b0;
        pending_cfg <= cfg_held;
      end
    end
  end

  // STATUS SEND

  // After a core reset the held status is not reloaded for 15 cycles, so an
  // APB side that is still sampling a request cut short by the reset reads
  // stable data.
  logic [3:0] stat_settle;
  logic       stat_load;

  assign stat_load = !stat_req & !stat_ack_core & (stat_settle == 4'd0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_req <= 1'b0;
      stat_settle <= 4'd15;
    end else begin
      if (stat_settle != 4'd0) begin
        stat_settle <= stat_settle - 4'd1;
      end
      if (stat_load) begin
        stat_req <= 1'b1;
      end else if (stat_req & stat_ack_core) begin
        stat_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (stat_load) begin
      stat_held <= {stat_state[4:1], cfg_wanted, stat_tap_err, stat_field_err, stat_fields};
    end
  end

endmodule
