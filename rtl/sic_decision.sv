// Hard decisions, soft symbol scaling and the output queue.
module sic_decision
  import sic_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // completed symbol from the matched filter
  input  logic               decide,
  input  logic [4:0]         decide_symbol,
  input  logic [31:0]        symbol_i,
  input  logic [31:0]        symbol_q,
  input  logic [4:0]         soft_shift,
  input  logic [3:0]         pass_code,
  input  logic               last_pass,

  // empty and error beats
  input  logic               special,
  input  logic [4:0]         special_index,

  // decisions of the previous pass for the regenerator
  input  logic [4:0]         regen_symbol,
  output logic [1:0]         regen_decision_new,
  output logic [1:0]         regen_decision_old,

  // output stream
  output logic               sym_valid,
  input  logic               sym_ready,
  output logic [15:0]        sym_i,
  output logic [15:0]        sym_q,
  output logic [3:0]         sym_code,
  output logic [4:0]         sym_index,
  output logic               sym_last,
  output logic               last_loaded         // the field's last beat is in the register or queue
);

  typedef struct packed {
    logic [15:0] i;
    logic [15:0] q;
    logic [3:0]  code;
    logic [4:0]  index;
    logic        last;
  } beat_t;

  // HARD DECISIONS
  logic [SYMBOLS-1:0] hard_i;
  logic [SYMBOLS-1:0] hard_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hard_i <= '0;
      hard_q <= '0;
    end else if (decide) begin
      hard_i[decide_symbol] <= symbol_i[31];
      hard_q[decide_symbol] <= symbol_q[31];
    end
  end

  // Symbol s of the previous pass is overwritten only after the read of its
  // last chip, so one set of decisions serves both passes.
  assign regen_decision_new = (regen_symbol < 5'(SYMBOLS)) ? {hard_i[regen_symbol], hard_q[regen_symbol]} : 2'b00;
  assign regen_decision_old = (regen_symbol != 5'd0) ? {hard_i[regen_symbol - 5'd1], hard_q[regen_symbol - 5'd1]} : 2'b00;

  // SOFT SYMBOL
  function automatic logic [15:0] scale(input logic [31:0] value, input logic [4:0] shift);
    logic signed [32:0] rounded;
    logic signed [32:0] scaled;
    rounded = 33'(signed'(value));
    if (shift != 5'd0) begin
      rounded = rounded + (33'sd1 <<< (shift - 5'd1));
    end
    scaled = rounded >>> shift;
    if (scaled > 33'sd32767) begin
      return 16'h7fff;
    end
    if (scaled < -33'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  beat_t incoming;
  logic arrive;

  always_comb begin
    incoming = '0;
    if (special) begin
      incoming.index = special_index;
      incoming.last = 1'b1;
    end else begin
      incoming.i = scale(symbol_i, soft_shift);
      incoming.q = scale(symbol_q, soft_shift);
      incoming.code = pass_code;
      incoming.index = decide_symbol;
      incoming.last = last_pass && decide_symbol == 5'(SYMBOLS - 1);
    end
  end

  assign arrive = decide || special;

  // OUTPUT REGISTER AND QUEUE
  // An arriving beat goes straight to the output register when the queue is
  // empty and the register is free or leaving.
  beat_t queue [OUTPUT_QUEUE];
  logic [$clog2(OUTPUT_QUEUE+1)-1:0] queue_count;
  logic leave;
  logic free;
  logic bypass;
  logic from_queue;

  assign leave = sym_valid && sym_ready;
  assign free = !sym_valid || leave;
  assign bypass = arrive && free && queue_count == '0;
  assign from_queue = free && queue_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_i <= '0;
      sym_q <= '0;
      sym_code <= '0;
      sym_index <= '0;
      sym_last <= 1'b0;
      queue_count <= '0;
      last_loaded <= 1'b0;
    end else begin
      last_loaded <= arrive && incoming.last;
      if (bypass) begin
        sym_valid <= 1'b1;
        {sym_i, sym_q, sym_code, sym_index, sym_last} <= incoming;
      end else if (from_queue) begin
        sym_valid <= 1'b1;
        {sym_i, sym_q, sym_code, sym_index, sym_last} <= queue[0];
      end else if (leave) begin
        sym_valid <= 1'b0;
      end
      queue_count <= queue_count + ((arrive && !bypass) ? 2'd1 : 2'd0) - (from_queue ? 2'd1 : 2'd0);
    end
  end

  // The arriving beat takes the first free entry after the shift, which is
  // decoded entry by entry so that every tool reads the same priority.
  logic [$clog2(OUTPUT_QUEUE+1)-1:0] write_entry;

  assign write_entry = queue_count - ($clog2(OUTPUT_QUEUE+1))'(from_queue);

  always_ff @(posedge clk) begin
    for (int e = 0; e < OUTPUT_QUEUE; e++) begin
      if (arrive && !bypass && 32'(write_entry) == e) begin
        queue[e] <= incoming;
      end else if (from_queue && e < OUTPUT_QUEUE - 1) begin
        queue[e] <= queue[e+1];
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(arrive && !bypass && !from_queue && queue_count == ($clog2(OUTPUT_QUEUE+1))'(OUTPUT_QUEUE)));
  assert property (@(posedge clk) disable iff (!rst_n) !(decide && special));

endmodule
