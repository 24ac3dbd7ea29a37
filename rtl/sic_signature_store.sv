// Two rotating signature buffers of one antenna.
module sic_signature_store
  import sic_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // write from the builder
  input  logic                              write,
  input  logic                              write_buffer,
  input  logic [SIGNATURE_CHIPS*16-1:0]     write_data,   // chip n in 16n+15:16n, I high

  // roles and rotation
  input  logic                              mf_buffer,    // the other buffer regenerates
  input  logic                              mf_advance,
  input  logic                              regen_advance,
  input  logic                              align,
  output logic                              aligned,

  output logic [15:0]                       mf_current_new,
  output logic [15:0]                       mf_current_old,
  output logic [15:0]                       mf_previous_new,
  output logic [15:0]                       mf_previous_old,
  output logic [15:0]                       regen_new,
  output logic [15:0]                       regen_old
);

  logic [1:0][15:0][15:0] newer;                 // signature chips 0 to 15
  logic [1:0][15:0][15:0] older;                 // signature chips 16 to 30, then a zero
  logic [1:0][3:0] position;
  logic [1:0] load;
  logic [1:0] role_advance;
  logic [1:0] advance;

  // BUFFERS
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic gclk;
    logic [15:0][15:0] newer_chips;
    logic [15:0][15:0] older_chips;
    logic [3:0] count;

    assign load[b] = write && write_buffer == b[0];
    assign role_advance[b] = (mf_buffer == b[0]) ? mf_advance : regen_advance;
    assign advance[b] = !load[b] && (role_advance[b] || (align && position[b] != 4'd0));

    sic_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[b] || advance[b]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (load[b]) begin
        for (int n = 0; n < 16; n++) begin
          newer_chips[n] <= write_data[16*n +: 16];
        end
        for (int n = 0; n < 15; n++) begin
          older_chips[n] <= write_data[16*(n+16) +: 16];
        end
        older_chips[15] <= 16'h0000;
      end else begin
        for (int n = 0; n < 15; n++) begin
          newer_chips[n] <= newer_chips[n+1];
          older_chips[n] <= older_chips[n+1];
        end
        newer_chips[15] <= newer_chips[0];
        older_chips[15] <= older_chips[0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (load[b]) begin
        count <= '0;
      end else if (advance[b]) begin
        count <= count + 4'd1;
      end
    end

    assign newer[b] = newer_chips;
    assign older[b] = older_chips;
    assign position[b] = count;
  end

  assign aligned = position[0] == 4'd0 && position[1] == 4'd0;

  // OUTPUTS
  assign mf_current_new = newer[mf_buffer][0];
  assign mf_current_old = older[mf_buffer][0];
  assign mf_previous_new = newer[mf_buffer][15];
  assign mf_previous_old = older[mf_buffer][15];
  assign regen_new = newer[!mf_buffer][0];
  assign regen_old = older[!mf_buffer][0];

endmodule
