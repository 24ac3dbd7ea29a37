// Chip stream into the residual banks, with the field length check.
module sic_loader
  import sic_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               chip_valid,
  output logic               chip_ready,
  input  logic [127:0]       chip_data,
  input  logic               chip_last,

  input  logic               accept,             // the sequencer takes a field

  // bank writes
  output logic               load_valid,
  output logic [8:0]         load_chip,
  output logic [127:0]       load_data,

  // field events, one cycle after the beat
  output logic               field_start,
  output logic               field_end,
  output logic               field_error
);

  logic fire;
  logic [8:0] beat;
  logic overrun;
  logic length_error;
  logic gclk;

  assign fire = chip_valid && chip_ready;

  // late chip_last is an error from beat 366 on, early chip_last ends the field at once
  assign length_error = chip_last ? (beat != 9'(FIELD_CHIPS - 1) || overrun) : (beat == 9'(FIELD_CHIPS - 1));

  // BEAT COUNT AND READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_ready <= 1'b0;
      beat <= '0;
      overrun <= 1'b0;
      load_valid <= 1'b0;
      field_start <= 1'b0;
      field_end <= 1'b0;
      field_error <= 1'b0;
    end else begin
      chip_ready <= accept && !field_end && !(fire && chip_last);
      load_valid <= fire && !overrun && beat < 9'(FIELD_CHIPS);
      field_start <= fire && beat == 9'd0 && !overrun;
      field_end <= fire && chip_last;
      field_error <= fire && chip_last && (length_error || overrun);
      if (fire && chip_last) begin
        beat <= '0;
        overrun <= 1'b0;
      end else if (fire) begin
        if (length_error) begin
          overrun <= 1'b1;
        end
        if (beat != 9'(FIELD_CHIPS - 1)) begin
          beat <= beat + 9'd1;
        end
      end
    end
  end

  // BEAT REGISTER
  sic_clock_gate u_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    load_chip <= beat;
    load_data <= chip_data;
  end

endmodule
