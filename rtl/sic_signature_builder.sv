// Signature of one code with its user's taps, built antenna by antenna.
module sic_signature_builder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [3:0]        code,
  input  logic [2:0]        user,
  input  logic [15:0]       scramble,
  input  logic [3:0]        sig_shift,
  output logic              chan_rd_en,
  output logic [8:0]        chan_rd_addr,
  input  logic [31:0]       chan_rdata0,
  input  logic [31:0]       chan_rdata1,
  output logic              sig_we,
  output logic [1:0]        sig_antenna,
  output logic [31*16-1:0]  sig_data,
  output logic              done
);

  // BUILD SETTINGS

  logic [2:0]         build_user;
  logic [15:0]        chip_negative;   // code chip j is -1
  logic [3:0]         shift;
  logic signed [17:0] bias;            // rounding offset, added once per chip

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_user <= '0;
    end else if (start) begin
      build_user <= user;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < 16; j++) begin
        chip_negative[j] <= (^(code & 4'(j))) ^ scramble[j];
      end
      shift <= sig_shift;
      bias <= (sig_shift == 4'd0) ? 18'sd0 : 18'sd1 <<< (sig_shift - 4'd1);
    end
  end

  // TAP READS

  // Read index {a, l}, 64 reads back to back from the start edge.
  logic [5:0] read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_rd_en <= 1'b0;
      read_index <= '0;
    end else if (start) begin
      chan_rd_en <= 1'b1;
      read_index <= '0;
    end else if (chan_rd_en) begin
      chan_rd_en <= (read_index != 6'd63);
      read_index <= read_index + 6'd1;
    end
  end

  assign chan_rd_addr = {read_index[5], build_user, read_index[4], read_index[3:0]};

  // READ TAGS

  // Registered at the edge at which the macro samples the address.
  logic       fetch_valid;
  logic       fetch_bank;
  logic [1:0] fetch_antenna;
  logic       fetch_first;
  logic       fetch_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_bank <= 1'b0;
      fetch_antenna <= '0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
    end else begin
      fetch_valid <= chan_rd_en & !start;
      fetch_bank <= chan_rd_addr[8];
      fetch_antenna <= read_index[5:4];
      fetch_first <= (read_index[3:0] == 4'd0);
      fetch_last <= (read_index[3:0] == 4'd15);
    end
  end

  // TAP CAPTURE

  logic [23:0]        tap_word;
  logic signed [11:0] tap_i;
  logic signed [11:0] tap_q;
  logic               tap_valid;
  logic [1:0]         tap_antenna;
  logic               tap_first;
  logic               tap_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_antenna <= '0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
    end else begin
      tap_valid <= fetch_valid & !start;
      tap_antenna <= fetch_antenna;
      tap_first <= fetch_first;
      tap_last <= fetch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      tap_word <= fetch_bank ? chan_rdata1[23:0] : chan_rdata0[23:0];
    end
  end

  assign tap_i = tap_word[23:12];
  assign tap_q = tap_word[11:0];

  // CONVOLUTION WINDOW

  // Position k holds v[l+k] after tap l, so it always takes code chip k and
  // position 0 is complete. The window moves down one place per tap.
  logic signed [17:0] window_i [16];
  logic signed [17:0] window_q [16];
  logic signed [17:0] base_i [16];
  logic signed [17:0] base_q [16];

  always_comb begin
    for (int k = 0; k < 15; k++) begin
      base_i[k] = tap_first ? bias : window_i[k + 1];
      base_q[k] = tap_first ? bias : window_q[k + 1];
    end
    base_i[15] = bias;
    base_q[15] = bias;
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      for (int k = 0; k < 16; k++) begin
        window_i[k] <= chip_negative[k] ? base_i[k] - 18'(tap_i) : base_i[k] + 18'(tap_i);
        window_q[k] <= chip_negative[k] ? base_q[k] - 18'(tap_q) : base_q[k] + 18'(tap_q);
      end
    end
  end

  // ROUNDING

  function automatic logic [7:0] round_chip(input logic signed [17:0] sum, input logic [3:0] amount);
    logic signed [17:0] scaled;
    scaled = sum >>> amount;
    if (scaled > 18'sd127) begin
      return 8'h7F;
    end else if (scaled < -18'sd128) begin
      return 8'h80;
    end else begin
      return scaled[7:0];
    end
  endfunction

  logic [15:0] rounded [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      rounded[k] = {round_chip(window_i[k], shift), round_chip(window_q[k], shift)};
    end
  end

  // SIGNATURE REGISTER

  // Chips 0 to 14 enter at place 14 as they complete, and the last tap of an
  // antenna loads chips 15 to 30 from the whole window at once.
  logic        head_valid;
  logic        tail_valid;
  logic [1:0]  tail_antenna;
  logic [15:0] chip [31];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      tail_antenna <= '0;
    end else begin
      head_valid <= tap_valid & !tap_last & !start;
      tail_valid <= tap_valid & tap_last & !start;
      tail_antenna <= tap_antenna;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      for (int n = 0; n < 14; n++) begin
        chip[n] <= chip[n + 1];
      end
      chip[14] <= rounded[0];
    end
    if (tail_valid) begin
      for (int k = 0; k < 16; k++) begin
        chip[15 + k] <= rounded[k];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 31; n++) begin
      sig_data[16*n +: 16] = chip[n];
    end
  end

  // STORE WRITE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_we <= 1'b0;
      sig_antenna <= '0;
      done <= 1'b0;
    end else begin
      sig_we <= tail_valid & !start;
      sig_antenna <= tail_antenna;
      done <= sig_we & (sig_antenna == 2'd3) & !start;
    end
  end

endmodule
