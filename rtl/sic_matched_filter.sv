// Matched-filter pool of complex 16x8 multipliers with the two symbol accumulators.
module sic_matched_filter
  import sic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // residual window, E2 stage
  input  logic [3:0][31:0]     residual,           // chip registered at E2, I high
  input  logic                 window_shift,       // E2 loads a new chip at the next edge

  // signature chips of the matched-filter buffer
  input  logic [3:0][15:0]     current_new,        // signature chip m mod 16
  input  logic [3:0][15:0]     current_old,        // signature chip 16 + m mod 16
  input  logic [3:0][15:0]     previous_new,
  input  logic [3:0][15:0]     previous_old,

  // step control, E2 stage
  input  logic                 step_valid,
  input  logic [2:0]           step_offset,        // product index of MAC 0, modulo 8
  input  logic                 step_cross,         // window holds the next chip of MAC 0
  input  logic [MF_MACS-1:0]   step_present,
  input  logic                 step_shift,         // first step of a chip 16s
  input  logic                 step_decide,
  input  logic [4:0]           step_symbol,

  // completed symbol, E4 stage
  output logic                 decide,
  output logic [4:0]           decide_symbol,
  output logic [31:0]          symbol_i,
  output logic [31:0]          symbol_q
);

  localparam bit WINDOW = (MF_MACS != 4);
  localparam int PRODUCT_OPERANDS = 17;
  localparam int SUM_OPERANDS = 2 * MF_MACS + 1;

  // A real product r*s is eight shifted copies of r, each held as a 16-bit
  // field with its sign bit inverted. The offsets this removes are constant
  // and enter the tree as one operand.
  localparam logic [31:0] PLUS_OFFSET = 32'(-255 * 32768 + 128);
  localparam logic [31:0] MINUS_OFFSET = 32'(-255 * 32768 + 127);
  localparam logic [31:0] OFFSET_I = PLUS_OFFSET + PLUS_OFFSET;
  localparam logic [31:0] OFFSET_Q = PLUS_OFFSET + MINUS_OFFSET;

  function automatic int tree_count(int operands, int level);
    int count;
    count = operands;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(int operands);
    int count;
    int levels;
    count = operands;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int PRODUCT_LEVELS = tree_levels(PRODUCT_OPERANDS);
  localparam int SUM_LEVELS = tree_levels(SUM_OPERANDS);

  function automatic logic [7:0][31:0] partials(input logic [15:0] r, input logic [7:0] s, input logic negate);
    logic [7:0][31:0] rows;
    logic [15:0] gated;
    logic [15:0] field;
    for (int k = 0; k < 8; k++) begin
      gated = s[k] ? r : 16'h0000;
      if ((k == 7) != negate) begin
        field = {gated[15], ~gated[14:0]};
      end else begin
        field = {~gated[15], gated[14:0]};
      end
      rows[k] = {16'h0000, field} << k;
    end
    return rows;
  endfunction

  // OPERAND ROUTING
  logic [MF_MACS-1:0][31:0] mac_residual;
  logic [MF_MACS-1:0][15:0] mac_signature;
  logic [3:0][31:0] residual_previous;

  if (WINDOW) begin : g_window
    always_ff @(posedge clk) begin
      if (window_shift) begin
        residual_previous <= residual;
      end
    end
  end

  for (genvar j = 0; j < MF_MACS; j++) begin : g_route
    if (WINDOW) begin : g_generic
      logic [3:0] slot;
      logic [1:0] antenna;
      logic half;
      logic previous;
      assign slot = {1'b0, step_offset} + 4'(j);
      assign antenna = slot[1:0];
      assign half = slot[2];
      assign previous = step_cross && !slot[3];
      assign mac_residual[j] = previous ? residual_previous[antenna] : residual[antenna];
      always_comb begin
        case ({previous, half})
          2'b00: mac_signature[j] = current_old[antenna];
          2'b01: mac_signature[j] = current_new[antenna];
          2'b10: mac_signature[j] = previous_old[antenna];
          default: mac_signature[j] = previous_new[antenna];
        endcase
      end
    end else begin : g_direct
      assign mac_residual[j] = residual[j];
      assign mac_signature[j] = step_offset[2] ? current_new[j] : current_old[j];
    end
  end

  // PRODUCTS IN CARRY-SAVE FORM
  logic [MF_MACS-1:0][31:0] product_i_sum;
  logic [MF_MACS-1:0][31:0] product_i_carry;
  logic [MF_MACS-1:0][31:0] product_q_sum;
  logic [MF_MACS-1:0][31:0] product_q_carry;

  for (genvar j = 0; j < MF_MACS; j++) begin : g_mac
    logic [15:0] r_i;
    logic [15:0] r_q;
    logic [7:0] s_i;
    logic [7:0] s_q;
    logic [PRODUCT_LEVELS:0][PRODUCT_OPERANDS-1:0][31:0] tree_i;
    logic [PRODUCT_LEVELS:0][PRODUCT_OPERANDS-1:0][31:0] tree_q;
    logic gclk;
    logic [31:0] i_sum;
    logic [31:0] i_carry;
    logic [31:0] q_sum;
    logic [31:0] q_carry;

    assign r_i = mac_residual[j][31:16];
    assign r_q = mac_residual[j][15:0];
    assign s_i = mac_signature[j][15:8];
    assign s_q = mac_signature[j][7:0];

    // yI = sI*rI + sQ*rQ, yQ = sI*rQ - sQ*rI
    assign tree_i[0][7:0] = partials(r_i, s_i, 1'b0);
    assign tree_i[0][15:8] = partials(r_q, s_q, 1'b0);
    assign tree_i[0][16] = OFFSET_I;
    assign tree_q[0][7:0] = partials(r_q, s_i, 1'b0);
    assign tree_q[0][15:8] = partials(r_i, s_q, 1'b1);
    assign tree_q[0][16] = OFFSET_Q;

    for (genvar level = 0; level < PRODUCT_LEVELS; level++) begin : g_level
      localparam int COUNT = tree_count(PRODUCT_OPERANDS, level);
      localparam int GROUPS = COUNT / 3;
      localparam int NEXT = tree_count(PRODUCT_OPERANDS, level + 1);
      for (genvar g = 0; g < GROUPS; g++) begin : g_compress
        assign tree_i[level+1][2*g] = tree_i[level][3*g] ^ tree_i[level][3*g+1] ^ tree_i[level][3*g+2];
        assign tree_i[level+1][2*g+1] = ((tree_i[level][3*g] & tree_i[level][3*g+1]) | (tree_i[level][3*g] & tree_i[level][3*g+2]) | (tree_i[level][3*g+1] & tree_i[level][3*g+2])) << 1;
        assign tree_q[level+1][2*g] = tree_q[level][3*g] ^ tree_q[level][3*g+1] ^ tree_q[level][3*g+2];
        assign tree_q[level+1][2*g+1] = ((tree_q[level][3*g] & tree_q[level][3*g+1]) | (tree_q[level][3*g] & tree_q[level][3*g+2]) | (tree_q[level][3*g+1] & tree_q[level][3*g+2])) << 1;
      end
      for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
        assign tree_i[level+1][rest - GROUPS] = tree_i[level][rest];
        assign tree_q[level+1][rest - GROUPS] = tree_q[level][rest];
      end
      for (genvar unused = NEXT; unused < PRODUCT_OPERANDS; unused++) begin : g_unused
        assign tree_i[level+1][unused] = '0;
        assign tree_q[level+1][unused] = '0;
      end
    end

    // product registers, one clock gate per multiplier
    sic_clock_gate u_gate (
      .clk         (clk),
      .enable      (step_valid && step_present[j]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      i_sum <= tree_i[PRODUCT_LEVELS][0];
      i_carry <= tree_i[PRODUCT_LEVELS][1];
      q_sum <= tree_q[PRODUCT_LEVELS][0];
      q_carry <= tree_q[PRODUCT_LEVELS][1];
    end

    assign product_i_sum[j] = i_sum;
    assign product_i_carry[j] = i_carry;
    assign product_q_sum[j] = q_sum;
    assign product_q_carry[j] = q_carry;
  end

  // E3 CONTROL
  logic [MF_MACS-1:0] to_old;
  logic [MF_MACS-1:0] to_new;
  logic [MF_MACS-1:0] to_old_e3;
  logic [MF_MACS-1:0] to_new_e3;
  logic valid_e3;
  logic shift_e3;
  logic decide_e3;
  logic [4:0] symbol_e3;

  // A product of the previous chip goes to the older symbol when the window
  // has just crossed into a new symbol, whatever its half.
  for (genvar j = 0; j < MF_MACS; j++) begin : g_target
    logic [3:0] slot;
    logic previous;
    assign slot = {1'b0, step_offset} + 4'(j);
    assign previous = WINDOW && step_cross && !slot[3];
    assign to_old[j] = step_valid && step_present[j] && (!slot[2] || (previous && step_shift));
    assign to_new[j] = step_valid && step_present[j] && !to_old[j];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      to_old_e3 <= '0;
      to_new_e3 <= '0;
      valid_e3 <= 1'b0;
      shift_e3 <= 1'b0;
      decide_e3 <= 1'b0;
      symbol_e3 <= '0;
    end else begin
      to_old_e3 <= to_old;
      to_new_e3 <= to_new;
      valid_e3 <= step_valid;
      shift_e3 <= step_valid && step_shift;
      decide_e3 <= step_valid && step_decide;
      symbol_e3 <= step_symbol;
    end
  end

  // SYMBOL ACCUMULATE
  logic [31:0] old_i;
  logic [31:0] old_q;
  logic [31:0] new_i;
  logic [31:0] new_q;
  logic [3:0][31:0] accumulated;
  logic [3:0][31:0] base;
  logic [3:0][SUM_LEVELS:0][SUM_OPERANDS-1:0][31:0] sum_tree;

  assign base[0] = shift_e3 ? new_i : old_i;
  assign base[1] = shift_e3 ? new_q : old_q;
  assign base[2] = shift_e3 ? 32'h0 : new_i;
  assign base[3] = shift_e3 ? 32'h0 : new_q;

  for (genvar t = 0; t < 4; t++) begin : g_sum
    for (genvar j = 0; j < MF_MACS; j++) begin : g_operand
      logic take;
      assign take = (t < 2) ? to_old_e3[j] : to_new_e3[j];
      assign sum_tree[t][0][2*j] = {32{take}} & (t % 2 == 0 ? product_i_sum[j] : product_q_sum[j]);
      assign sum_tree[t][0][2*j+1] = {32{take}} & (t % 2 == 0 ? product_i_carry[j] : product_q_carry[j]);
    end
    assign sum_tree[t][0][2*MF_MACS] = base[t];

    for (genvar level = 0; level < SUM_LEVELS; level++) begin : g_level
      localparam int COUNT = tree_count(SUM_OPERANDS, level);
      localparam int GROUPS = COUNT / 3;
      localparam int NEXT = tree_count(SUM_OPERANDS, level + 1);
      for (genvar g = 0; g < GROUPS; g++) begin : g_compress
        assign sum_tree[t][level+1][2*g] = sum_tree[t][level][3*g] ^ sum_tree[t][level][3*g+1] ^ sum_tree[t][level][3*g+2];
        assign sum_tree[t][level+1][2*g+1] = ((sum_tree[t][level][3*g] & sum_tree[t][level][3*g+1]) | (sum_tree[t][level][3*g] & sum_tree[t][level][3*g+2]) | (sum_tree[t][level][3*g+1] & sum_tree[t][level][3*g+2])) << 1;
      end
      for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
        assign sum_tree[t][level+1][rest - GROUPS] = sum_tree[t][level][rest];
      end
      for (genvar unused = NEXT; unused < SUM_OPERANDS; unused++) begin : g_unused
        assign sum_tree[t][level+1][unused] = '0;
      end
    end

    // the one carry-propagate add of the product path
    assign accumulated[t] = sum_tree[t][SUM_LEVELS][0] + sum_tree[t][SUM_LEVELS][1];
  end

  // The accumulators need no reset because every pass clears the newer one at
  // chip 0 and the older one is decided only after it has been replaced.
  always_ff @(posedge clk) begin
    if (valid_e3) begin
      old_i <= accumulated[0];
      old_q <= accumulated[1];
      new_i <= accumulated[2];
      new_q <= accumulated[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide <= 1'b0;
      decide_symbol <= '0;
    end else begin
      decide <= decide_e3;
      decide_symbol <= symbol_e3;
    end
  end

  assign symbol_i = old_i;
  assign symbol_q = old_q;

endmodule
