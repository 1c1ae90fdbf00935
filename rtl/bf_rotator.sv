module bf_rotator #(
  parameter bit CONJUGATE = 1'b0
) (
  input  logic               clk,
  input  logic signed [18:0] in_i,
  input  logic signed [18:0] in_q,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic signed [19:0] out_i,
  output logic signed [19:0] out_q
);

  // coefficient halves, the low half unsigned
  logic signed [6:0] cosine_low;
  logic signed [6:0] sine_low;
  logic signed [5:0] cosine_high;
  logic signed [5:0] sine_high;

  assign cosine_low = signed'({1'b0, cosine[5:0]});
  assign sine_low = signed'({1'b0, sine[5:0]});
  assign cosine_high = cosine[11:6];
  assign sine_high = sine[11:6];

  // operands at product width
  logic signed [25:0] wide_i;
  logic signed [25:0] wide_q;
  logic signed [25:0] wide_cosine_low;
  logic signed [25:0] wide_sine_low;
  logic signed [25:0] wide_cosine_high;
  logic signed [25:0] wide_sine_high;

  assign wide_i = 26'(in_i);
  assign wide_q = 26'(in_q);
  assign wide_cosine_low = 26'(cosine_low);
  assign wide_sine_low = 26'(sine_low);
  assign wide_cosine_high = 26'(cosine_high);
  assign wide_sine_high = 26'(sine_high);

  // edge 3, partial products
  logic signed [25:0] i_cosine_low_q;
  logic signed [25:0] i_sine_low_q;
  logic signed [25:0] q_cosine_low_q;
  logic signed [25:0] q_sine_low_q;
  logic signed [24:0] i_cosine_high_q;
  logic signed [24:0] i_sine_high_q;
  logic signed [24:0] q_cosine_high_q;
  logic signed [24:0] q_sine_high_q;

  always_ff @(posedge clk) begin
    i_cosine_low_q <= wide_i * wide_cosine_low;
    i_sine_low_q <= wide_i * wide_sine_low;
    q_cosine_low_q <= wide_q * wide_cosine_low;
    q_sine_low_q <= wide_q * wide_sine_low;
    i_cosine_high_q <= 25'(wide_i * wide_cosine_high);
    i_sine_high_q <= 25'(wide_i * wide_sine_high);
    q_cosine_high_q <= 25'(wide_q * wide_cosine_high);
    q_sine_high_q <= 25'(wide_q * wide_sine_high);
  end

  // edge 4, real and imaginary parts of each half; the six low bits of the low half cannot carry into the
  // rounding bit, and the top bit of the high half lies above the result, so neither is kept
  logic signed [20:0] real_low_q;
  logic signed [20:0] imag_low_q;
  logic signed [24:0] real_high_q;
  logic signed [24:0] imag_high_q;

  if (CONJUGATE) begin : g_conjugate
    always_ff @(posedge clk) begin
      real_low_q <= 21'((27'(i_cosine_low_q) + 27'(q_sine_low_q)) >>> 6);
      imag_low_q <= 21'((27'(q_cosine_low_q) - 27'(i_sine_low_q)) >>> 6);
      real_high_q <= i_cosine_high_q + q_sine_high_q;
      imag_high_q <= q_cosine_high_q - i_sine_high_q;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      real_low_q <= 21'((27'(i_cosine_low_q) - 27'(q_sine_low_q)) >>> 6);
      imag_low_q <= 21'((27'(i_sine_low_q) + 27'(q_cosine_low_q)) >>> 6);
      real_high_q <= i_cosine_high_q - q_sine_high_q;
      imag_high_q <= i_sine_high_q + q_cosine_high_q;
    end
  end

  // edge 5, final add and round by 11 bits, 5 of them left
  logic signed [19:0] real_rounded;
  logic signed [19:0] imag_rounded;

  assign real_rounded = 20'((25'(real_low_q) + real_high_q + 25'sd16) >>> 5);
  assign imag_rounded = 20'((25'(imag_low_q) + imag_high_q + 25'sd16) >>> 5);

  always_ff @(posedge clk) begin
    out_i <= real_rounded;
    out_q <= imag_rounded;
  end

endmodule
