module bf_phase #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic [10:0]          bin_number,
  input  logic [15:0]          delay,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic signed [11:0]   sine,
  output logic signed [11:0]   cosine,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // phase, bits 15:6 of k tau modulo 2^16
  logic [9:0]           phase;
  logic [9:0]           phase_q;
  logic [TAG_WIDTH-1:0] phase_tag_q;

  assign phase = 10'(({5'd0, bin_number} * delay) >> 6);

  always_ff @(posedge clk) begin
    phase_q <= phase;
    phase_tag_q <= in_tag;
  end

  // sine and cosine
  logic signed [11:0] table_sine;
  logic signed [11:0] table_cosine;

  bf_sine_table u_sine_table (
    .phase  (phase_q),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  always_ff @(posedge clk) begin
    sine <= table_sine;
    cosine <= table_cosine;
    out_tag <= phase_tag_q;
  end

endmodule
