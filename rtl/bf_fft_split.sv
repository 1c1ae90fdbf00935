module bf_fft_split (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_last,
  input  logic [8:0]         in_bin,
  input  logic signed [27:0] low_real,
  input  logic signed [27:0] low_imag,
  input  logic signed [27:0] high_real,
  input  logic signed [27:0] high_imag,
  output logic signed [27:0] odd_real,
  output logic signed [27:0] odd_imag,
  input  logic signed [27:0] product_real,
  input  logic signed [27:0] product_imag,
  output logic               out_valid,
  output logic               out_last,
  output logic [8:0]         out_bin,
  output logic [38:0]        out_data,
  output logic               out_saturated
);

  localparam int LATENCY = 7;

  // valid, last and bin travel beside the data
  logic       valid_q [LATENCY];
  logic       last_q [LATENCY];
  logic [8:0] bin_q [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LATENCY; i++) begin
        valid_q[i] <= 1'b0;
      end
    end else begin
      valid_q[0] <= in_valid;
      for (int i = 1; i < LATENCY; i++) begin
        valid_q[i] <= valid_q[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    last_q[0] <= in_last;
    bin_q[0] <= in_bin;
    for (int i = 1; i < LATENCY; i++) begin
      last_q[i] <= last_q[i-1];
      bin_q[i] <= bin_q[i-1];
    end
  end

  // even and odd parts, the high word conjugated; the odd part goes to the multiplier
  logic signed [27:0] even_real_q [4];
  logic signed [27:0] even_imag_q [4];

  always_ff @(posedge clk) begin
    even_real_q[0] <= low_real + high_real;
    even_imag_q[0] <= low_imag - high_imag;
    odd_real <= low_real - high_real;
    odd_imag <= low_imag + high_imag;
    for (int i = 1; i < 4; i++) begin
      even_real_q[i] <= even_real_q[i-1];
      even_imag_q[i] <= even_imag_q[i-1];
    end
  end

  // spectrum sum, shifted by 8 with rounding
  logic signed [28:0] sum_real;
  logic signed [28:0] sum_imag;
  logic signed [20:0] rounded_real_q;
  logic signed [20:0] rounded_imag_q;

  assign sum_real = 29'(even_real_q[3]) + 29'(product_imag) + 29'sd128;
  assign sum_imag = 29'(even_imag_q[3]) - 29'(product_real) + 29'sd128;

  always_ff @(posedge clk) begin
    rounded_real_q <= 21'(sum_real >>> 8);
    rounded_imag_q <= 21'(sum_imag >>> 8);
  end

  // clamp to 19 bits
  logic        clamp_real;
  logic        clamp_imag;
  logic [18:0] spectrum_real_q;
  logic [18:0] spectrum_imag_q;
  logic        clamped_q;

  assign clamp_real = (rounded_real_q[20:18] != 3'b000) && (rounded_real_q[20:18] != 3'b111);
  assign clamp_imag = (rounded_imag_q[20:18] != 3'b000) && (rounded_imag_q[20:18] != 3'b111);

  always_ff @(posedge clk) begin
    if (clamp_real) begin
      spectrum_real_q <= {rounded_real_q[20], {18{~rounded_real_q[20]}}};
    end else begin
      spectrum_real_q <= rounded_real_q[18:0];
    end
    if (clamp_imag) begin
      spectrum_imag_q <= {rounded_imag_q[20], {18{~rounded_imag_q[20]}}};
    end else begin
      spectrum_imag_q <= rounded_imag_q[18:0];
    end
    clamped_q <= clamp_real | clamp_imag;
  end

  // even parity over the word
  always_ff @(posedge clk) begin
    out_data <= {^{spectrum_imag_q, spectrum_real_q}, spectrum_imag_q, spectrum_real_q};
  end

  // one saturation count per clamped word
  logic saturated_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      saturated_q <= 1'b0;
    end else begin
      saturated_q <= clamped_q & valid_q[LATENCY-2];
    end
  end

  assign out_valid = valid_q[LATENCY-1];
  assign out_last = last_q[LATENCY-1];
  assign out_bin = bin_q[LATENCY-1];
  assign out_saturated = saturated_q;

endmodule
