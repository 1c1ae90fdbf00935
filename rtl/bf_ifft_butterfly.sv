module bf_ifft_butterfly (
  input  logic             clk,
  input  logic [7:0][63:0] read_data,
  input  logic             load,
  input  logic [2:0]       source,
  input  logic [1:0]       mask,
  input  logic [7:0]       exponent,
  output logic [63:0]      word_u,
  output logic [63:0]      word_v,
  output logic [63:0]      result_sum,
  output logic [63:0]      result_difference,
  output logic             result_saturated
);

  // operand registers, also the readout sample pair
  always_ff @(posedge clk) begin
    if (load) begin
      word_u <= read_data[source];
      word_v <= read_data[{source[2], source[1:0] ^ mask}];
    end
  end

  // sum and difference
  logic signed [32:0] u_real;
  logic signed [32:0] u_imag;
  logic signed [32:0] v_real;
  logic signed [32:0] v_imag;
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;

  assign u_real = 33'(signed'(word_u[31:0]));
  assign u_imag = 33'(signed'(word_u[63:32]));
  assign v_real = 33'(signed'(word_v[31:0]));
  assign v_imag = 33'(signed'(word_v[63:32]));
  assign sum_real = u_real + v_real + 33'sd1;
  assign sum_imag = u_imag + v_imag + 33'sd1;

  // the halved sum never leaves 32 bits, so it needs no clamp
  logic [2:0][63:0]   half_sum;
  logic signed [33:0] difference_real;
  logic signed [33:0] difference_imag;
  logic signed [33:0] difference_total;

  always_ff @(posedge clk) begin
    half_sum[0] <= {32'(sum_imag >>> 1), 32'(sum_real >>> 1)};
    difference_real <= 34'(u_real - v_real);
    difference_imag <= 34'(u_imag - v_imag);
    difference_total <= (34'(u_real) + 34'(u_imag)) - (34'(v_real) + 34'(v_imag));
  end

  // twiddle, looked up a cycle ahead of the operands
  logic [15:0] cosine_table;
  logic [15:0] sine_minus_cosine_table;
  logic [15:0] cosine_plus_sine_table;
  logic [15:0] cosine;
  logic [15:0] sine_minus_cosine;
  logic [15:0] cosine_plus_sine;

  bf_ifft_twiddle u_twiddle (
    .exponent          (exponent),
    .cosine            (cosine_table),
    .sine_minus_cosine (sine_minus_cosine_table),
    .cosine_plus_sine  (cosine_plus_sine_table)
  );

  always_ff @(posedge clk) begin
    cosine <= cosine_table;
    sine_minus_cosine <= sine_minus_cosine_table;
    cosine_plus_sine <= cosine_plus_sine_table;
  end

  // radix-4 digits of the twiddles
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] extended;
    logic [7:0]  negative;
    logic [7:0]  one;
    logic [7:0]  two;
    extended = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      negative[j] = extended[2 * j + 2] & ~(extended[2 * j + 1] & extended[2 * j]);
      one[j] = extended[2 * j + 1] ^ extended[2 * j];
      two[j] = (extended[2 * j + 2] & ~extended[2 * j + 1] & ~extended[2 * j])
             | (~extended[2 * j + 2] & extended[2 * j + 1] & extended[2 * j]);
    end
    return {negative, one, two};
  endfunction

  logic [23:0] common_digits;
  logic [23:0] real_digits;
  logic [23:0] imag_digits;

  always_ff @(posedge clk) begin
    common_digits <= booth_digits(cosine);
    real_digits <= booth_digits(sine_minus_cosine);
    imag_digits <= booth_digits(cosine_plus_sine);
  end

  // the rotation takes three products, c(dr + di), dr(s - c) and di(c + s). each stays in carry-save
  // form for a cycle, and the next stage adds the rows of two products and the rounding constant at once
  logic [48:0] common_sum;
  logic [48:0] common_carry;
  logic [48:0] real_sum;
  logic [48:0] real_carry;
  logic [48:0] imag_sum;
  logic [48:0] imag_carry;

  bf_ifft_product u_common_product (
    .multiplicand   (difference_total),
    .digit_negative (common_digits[23:16]),
    .digit_one      (common_digits[15:8]),
    .digit_two      (common_digits[7:0]),
    .product_sum    (common_sum),
    .product_carry  (common_carry)
  );

  bf_ifft_product u_real_product (
    .multiplicand   (difference_real),
    .digit_negative (real_digits[23:16]),
    .digit_one      (real_digits[15:8]),
    .digit_two      (real_digits[7:0]),
    .product_sum    (real_sum),
    .product_carry  (real_carry)
  );

  bf_ifft_product u_imag_product (
    .multiplicand   (difference_imag),
    .digit_negative (imag_digits[23:16]),
    .digit_one      (imag_digits[15:8]),
    .digit_two      (imag_digits[7:0]),
    .product_sum    (imag_sum),
    .product_carry  (imag_carry)
  );

  logic [48:0] common_sum_q;
  logic [48:0] common_carry_q;
  logic [48:0] real_sum_q;
  logic [48:0] real_carry_q;
  logic [48:0] imag_sum_q;
  logic [48:0] imag_carry_q;

  always_ff @(posedge clk) begin
    half_sum[1] <= half_sum[0];
    common_sum_q <= common_sum;
    common_carry_q <= common_carry;
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // combine and round
  logic signed [48:0] rotated_real;
  logic signed [48:0] rotated_imag;
  logic signed [33:0] rounded_real;
  logic signed [33:0] rounded_imag;

  assign rotated_real = common_sum_q + common_carry_q - imag_sum_q - imag_carry_q + 49'd16384;
  assign rotated_imag = common_sum_q + common_carry_q + real_sum_q + real_carry_q + 49'd16384;

  always_ff @(posedge clk) begin
    half_sum[2] <= half_sum[1];
    rounded_real <= 34'(rotated_real >>> 15);
    rounded_imag <= 34'(rotated_imag >>> 15);
  end

  // saturate
  logic        clamp_real;
  logic        clamp_imag;
  logic [31:0] saturated_real;
  logic [31:0] saturated_imag;

  assign clamp_real = (rounded_real[33:31] != 3'b000) & (rounded_real[33:31] != 3'b111);
  assign clamp_imag = (rounded_imag[33:31] != 3'b000) & (rounded_imag[33:31] != 3'b111);
  assign saturated_real = clamp_real ? {rounded_real[33], {31{~rounded_real[33]}}} : rounded_real[31:0];
  assign saturated_imag = clamp_imag ? {rounded_imag[33], {31{~rounded_imag[33]}}} : rounded_imag[31:0];

  always_ff @(posedge clk) begin
    result_sum <= half_sum[2];
    result_difference <= {saturated_imag, saturated_real};
    result_saturated <= clamp_real | clamp_imag;
  end

endmodule
