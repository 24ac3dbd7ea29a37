// User power from the tap stream and the strongest-first order of the active codes.
module sic_ranker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tap_fire,
  input  logic        tap_first,
  input  logic [23:0] tap_data,
  input  logic [15:0] code_en,
  input  logic [47:0] code_map,
  input  logic        sort_start,
  output logic        sort_done,
  output logic [63:0] order,
  output logic [4:0]  order_count
);

  // WORD INDEX

  logic [8:0] word_count;
  logic [8:0] word_index;

  assign word_index = tap_first ? 9'd0 : word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (tap_fire) begin
      word_count <= word_index + 9'd1;
    end
  end

  // MAGNITUDES

  logic signed [11:0] tap_i;
  logic signed [11:0] tap_q;
  logic [11:0] mag_i;
  logic [11:0] mag_q;
  logic        mag_valid;
  logic [2:0]  mag_user;
  logic        mag_first;

  assign tap_i = tap_data[23:12];
  assign tap_q = tap_data[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
    end else begin
      mag_valid <= tap_fire;
    end
  end

  // A magnitude of 2048 wraps to 12'h800, which still reads 2048 unsigned.
  always_ff @(posedge clk) begin
    if (tap_fire) begin
      mag_i <= tap_i[11] ? 12'(-tap_i) : 12'(tap_i);
      mag_q <= tap_q[11] ? 12'(-tap_q) : 12'(tap_q);
      mag_user <= word_index[8:6];
      mag_first <= (word_index[5:0] == 6'd0);
    end
  end

  // PARTIAL SQUARES

  // Each magnitude is split into 6-bit halves, x = 64 high + low, so that
  // x^2 = {high^2, low^2} + high * low * 128 needs only 6x6 products here.
  logic [11:0] high_sq_i;
  logic [11:0] cross_i;
  logic [11:0] low_sq_i;
  logic [11:0] high_sq_q;
  logic [11:0] cross_q;
  logic [11:0] low_sq_q;
  logic        part_valid;
  logic [2:0]  part_user;
  logic        part_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= mag_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mag_valid) begin
      high_sq_i <= mag_i[11:6] * mag_i[11:6];
      cross_i <= mag_i[11:6] * mag_i[5:0];
      low_sq_i <= mag_i[5:0] * mag_i[5:0];
      high_sq_q <= mag_q[11:6] * mag_q[11:6];
      cross_q <= mag_q[11:6] * mag_q[5:0];
      low_sq_q <= mag_q[5:0] * mag_q[5:0];
      part_user <= mag_user;
      part_first <= mag_first;
    end
  end

  // SQUARES

  logic [22:0] square_i;
  logic [22:0] square_q;
  logic        square_valid;
  logic [2:0]  square_user;
  logic        square_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      square_i <= 23'({high_sq_i, low_sq_i}) + {4'd0, cross_i, 7'd0};
      square_q <= 23'({high_sq_q, low_sq_q}) + {4'd0, cross_q, 7'd0};
      square_user <= part_user;
      square_first <= part_first;
    end
  end

  // WORD POWER

  logic [23:0] word_power;
  logic        word_valid;
  logic [2:0]  word_user;
  logic        word_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      word_power <= {1'b0, square_i} + {1'b0, square_q};
      word_user <= square_user;
      word_first <= square_first;
    end
  end

  // USER POWER

  // The first word of a user restarts its sum, so a new tap set needs no clear.
  logic [29:0] power [8];
  logic [29:0] power_base;

  assign power_base = word_first ? 30'd0 : power[word_user];

  always_ff @(posedge clk) begin
    if (word_valid) begin
      power[word_user] <= power_base + {6'd0, word_power};
    end
  end

  // SORT ISSUE

  // One candidate code a cycle is ranked against all eight users at once.
  logic       issue_valid;
  logic [3:0] issue_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_code <= '0;
    end else if (sort_start) begin
      issue_valid <= 1'b1;
      issue_code <= '0;
    end else if (issue_valid) begin
      issue_valid <= (issue_code != 4'd15);
      issue_code <= issue_code + 4'd1;
    end
  end

  // CANDIDATE POWER

  logic [2:0]  issue_user;
  logic [29:0] cand_power;
  logic [3:0]  cand_code;
  logic        cand_valid;
  logic        cand_active;

  assign issue_user = code_map[3*issue_code +: 3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_active <= 1'b0;
      cand_code <= '0;
    end else begin
      cand_valid <= issue_valid & !sort_start;
      cand_active <= code_en[issue_code];
      cand_code <= issue_code;
    end
  end

  always_ff @(posedge clk) begin
    cand_power <= power[issue_user];
  end

  // USER COMPARISON

  logic [7:0] user_greater;
  logic [7:0] user_equal;
  logic [3:0] cmp_code;
  logic       cmp_valid;
  logic       cmp_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
      cmp_active <= 1'b0;
      cmp_code <= '0;
    end else begin
      cmp_valid <= cand_valid & !sort_start;
      cmp_active <= cand_active;
      cmp_code <= cand_code;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      user_greater[u] <= (power[u] > cand_power);
      user_equal[u] <= (power[u] == cand_power);
    end
  end

  // RANK

  // The rank of a code is the number of active codes that sort ahead of it.
  logic [15:0] ahead;
  logic [4:0]  ahead_count;
  logic [3:0]  rank;
  logic [3:0]  rank_code;
  logic        rank_write;
  logic        rank_last;

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      ahead[d] = code_en[d] & (user_greater[code_map[3*d +: 3]] | (user_equal[code_map[3*d +: 3]] & (4'(d) < cmp_code)));
    end
  end

  always_comb begin
    ahead_count = '0;
    for (int d = 0; d < 16; d++) begin
      ahead_count = ahead_count + {4'd0, ahead[d]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_write <= 1'b0;
      rank_last <= 1'b0;
      rank <= '0;
      rank_code <= '0;
    end else begin
      rank_write <= cmp_valid & cmp_active & !sort_start;
      rank_last <= cmp_valid & (cmp_code == 4'd15) & !sort_start;
      rank <= ahead_count[3:0];
      rank_code <= cmp_code;
    end
  end

  // ORDER

  logic [4:0] active_count;

  always_comb begin
    active_count = '0;
    for (int c = 0; c < 16; c++) begin
      active_count = active_count + {4'd0, code_en[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '0;
      order_count <= '0;
      sort_done <= 1'b0;
    end else begin
      sort_done <= rank_last & !sort_start;
      if (sort_start) begin
        order <= '0;
        order_count <= active_count;
      end else if (rank_write) begin
        for (int k = 0; k < 16; k++) begin
          if (rank == 4'(k)) begin
            order[4*k +: 4] <= rank_code;
          end
        end
      end
    end
  end

endmodule
