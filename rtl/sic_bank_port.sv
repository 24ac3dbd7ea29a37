// Residual bank port of one antenna: two macros, read capture, regeneration subtract and write-back.
module sic_bank_port
  import sic_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // chip load
  input  logic               load_valid,
  input  logic [8:0]         load_chip,
  input  logic [31:0]        load_data,

  // pass pipeline from the sequencer
  input  logic               read_valid,           // read stage, macro samples at the next edge
  input  logic [8:0]         read_chip,
  input  logic               e0_valid,
  input  logic               e1_valid,
  input  logic               e2_valid,
  input  logic [8:0]         e2_chip,

  // regeneration of the previous code, read stage
  input  logic               regen_enable,
  input  logic               regen_present_new,
  input  logic               regen_present_old,
  input  logic [15:0]        regen_signature_new,
  input  logic [15:0]        regen_signature_old,
  input  logic [1:0]         regen_decision_new,   // {dI, dQ}, 1 is -1
  input  logic [1:0]         regen_decision_old,
  input  logic [3:0]         regen_shift,

  // macro port 0 of u_res_a<a>_b0 and u_res_a<a>_b1
  output logic [1:0]         mem_cs,
  output logic [1:0]         mem_we,
  output logic [1:0][7:0]    mem_addr,
  output logic [1:0][31:0]   mem_wdata,
  input  logic [1:0][31:0]   mem_rdata,

  // subtracted chip, E2
  output logic [31:0]        residual
);

  // REGENERATED CHIP
  function automatic logic signed [10:0] signed_term(input logic [7:0] value, input logic negate, input logic present);
    logic signed [10:0] extended;
    extended = 11'(signed'(value));
    if (!present) begin
      return 11'sd0;
    end
    return negate ? -extended : extended;
  endfunction

  logic signed [10:0] regen_i;
  logic signed [10:0] regen_q;
  logic signed [10:0] regen_i_e0;
  logic signed [10:0] regen_q_e0;
  logic take_new;
  logic take_old;

  assign take_new = regen_enable && regen_present_new;
  assign take_old = regen_enable && regen_present_old;

  // g = d * s for both symbols, with d = dI + j dQ
  assign regen_i = signed_term(regen_signature_new[15:8], regen_decision_new[1], take_new)
                 + signed_term(regen_signature_new[7:0], !regen_decision_new[0], take_new)
                 + signed_term(regen_signature_old[15:8], regen_decision_old[1], take_old)
                 + signed_term(regen_signature_old[7:0], !regen_decision_old[0], take_old);
  assign regen_q = signed_term(regen_signature_new[7:0], regen_decision_new[1], take_new)
                 + signed_term(regen_signature_new[15:8], regen_decision_new[0], take_new)
                 + signed_term(regen_signature_old[7:0], regen_decision_old[1], take_old)
                 + signed_term(regen_signature_old[15:8], regen_decision_old[0], take_old);

  always_ff @(posedge clk) begin
    if (read_valid) begin
      regen_i_e0 <= regen_i;
      regen_q_e0 <= regen_q;
    end
  end

  // SHIFT AND CLAMP
  // The shifted chip is clamped to 18 bits, which leaves every saturated
  // result of the 16-bit subtract unchanged.
  function automatic logic signed [17:0] shift_clamp(input logic signed [10:0] value, input logic [3:0] shift);
    logic signed [25:0] shifted;
    shifted = 26'(value) <<< shift;
    if (shifted > 26'sd131071) begin
      return 18'sd131071;
    end
    if (shifted < -26'sd131072) begin
      return -18'sd131072;
    end
    return 18'(shifted);
  endfunction

  logic signed [17:0] regen_i_e1;
  logic signed [17:0] regen_q_e1;
  logic bank_select;
  logic [31:0] read_capture;

  always_ff @(posedge clk) begin
    if (e0_valid) begin
      regen_i_e1 <= shift_clamp(regen_i_e0, regen_shift);
      regen_q_e1 <= shift_clamp(regen_q_e0, regen_shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= 1'b0;
    end else if (read_valid) begin
      bank_select <= read_chip[0];
    end
  end

  // half-cycle path from the macro output
  always_ff @(posedge clk) begin
    if (e0_valid) begin
      read_capture <= bank_select ? mem_rdata[1] : mem_rdata[0];
    end
  end

  // SUBTRACT AND SATURATE
  function automatic logic [15:0] subtract(input logic [15:0] chip, input logic signed [17:0] regen);
    logic signed [18:0] difference;
    difference = 19'(signed'(chip)) - 19'(regen);
    if (difference > 19'sd32767) begin
      return 16'h7fff;
    end
    if (difference < -19'sd32768) begin
      return 16'h8000;
    end
    return difference[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      residual[31:16] <= subtract(read_capture[31:16], regen_i_e1);
      residual[15:0] <= subtract(read_capture[15:0], regen_q_e1);
    end
  end

  // MACRO PORT
  // A write-back waits one edge when its macro is read at the same edge.
  logic [1:0] read_now;
  logic [1:0] write_back;
  logic [1:0] write_now;
  logic [1:0] load_now;
  logic [1:0] deferred;
  logic defer_valid;
  logic defer_bank;
  logic [7:0] defer_addr;
  logic [31:0] defer_data;

  for (genvar b = 0; b < 2; b++) begin : g_macro
    assign read_now[b] = read_valid && read_chip[0] == b[0];
    assign write_back[b] = e2_valid && e2_chip[0] == b[0];
    assign write_now[b] = write_back[b] && !read_now[b];
    assign load_now[b] = load_valid && load_chip[0] == b[0];
    assign deferred[b] = defer_valid && defer_bank == b[0];
    assign mem_cs[b] = read_now[b] || write_now[b] || deferred[b] || load_now[b];
    assign mem_we[b] = !read_now[b];
    assign mem_addr[b] = read_now[b] ? read_chip[8:1] : deferred[b] ? defer_addr : write_back[b] ? e2_chip[8:1] : load_chip[8:1];
    assign mem_wdata[b] = deferred[b] ? defer_data : load_now[b] ? load_data : residual;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      defer_valid <= 1'b0;
      defer_bank <= 1'b0;
      defer_addr <= '0;
    end else begin
      defer_valid <= |(write_back & read_now);
      defer_bank <= e2_chip[0];
      defer_addr <= e2_chip[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (|(write_back & read_now)) begin
      defer_data <= residual;
    end
  end

  // PORT CHECKS
  logic [1:0] pin_read;
  logic [1:0] pin_write;
  assign pin_read = mem_cs & ~mem_we;
  assign pin_write = mem_cs & mem_we;

  for (genvar b = 0; b < 2; b++) begin : g_check
    // one access a cycle at port 0
    assert property (@(posedge clk) disable iff (!rst_n) !(read_now[b] && (deferred[b] || load_now[b])));
    assert property (@(posedge clk) disable iff (!rst_n) !(write_now[b] && (deferred[b] || load_now[b])));

    // a write-back meets its read 3 edges later, or 4 when it had to wait
    assert property (@(posedge clk) disable iff (!rst_n) $past(pin_read[b], 3) && !(pin_write[b] && mem_addr[b] == $past(mem_addr[b], 3)) |=> pin_write[b] && mem_addr[b] == $past(mem_addr[b], 4));
    assert property (@(posedge clk) disable iff (!rst_n) write_now[b] |-> $past(pin_read[b], 3) && $past(mem_addr[b], 3) == mem_addr[b]);
    assert property (@(posedge clk) disable iff (!rst_n) deferred[b] |-> $past(pin_read[b], 4) && $past(mem_addr[b], 4) == mem_addr[b]);
  end

endmodule
