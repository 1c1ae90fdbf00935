module bf_fft_butterfly (
  input  logic               clk,
  input  logic [1:0]         feed_phase,
  input  logic               combine_second,
  input  logic               split_mode,
  input  logic [10:0]        first_angle,
  input  logic [9:0]         second_angle,
  input  logic signed [27:0] in_real [4],
  input  logic signed [27:0] in_imag [4],
  input  logic signed [27:0] split_real,
  input  logic signed [27:0] split_imag,
  output logic signed [27:0] out_real [4],
  output logic signed [27:0] out_imag [4],
  output logic signed [27:0] product_real,
  output logic signed [27:0] product_imag
);

  // two multipliers serve a pair of butterflies in three cycles: the first takes x1 and x3 of
  // the even one and x2 of the odd one, the second takes the other three.

  // x3 of the even butterfly outlives its read register
  logic signed [27:0] held_real_q;
  logic signed [27:0] held_imag_q;

  always_ff @(posedge clk) begin
    if (feed_phase == 2'd0) begin
      held_real_q <= in_real[3];
      held_imag_q <= in_imag[3];
    end
  end

  // multiplier inputs
  logic signed [27:0] first_real;
  logic signed [27:0] first_imag;
  logic signed [24:0] second_real;
  logic signed [24:0] second_imag;

  always_comb begin
    case (feed_phase)
      2'd0: begin
        first_real = in_real[1];
        first_imag = in_imag[1];
        second_real = 25'(in_real[2]);
        second_imag = 25'(in_imag[2]);
      end
      2'd1: begin
        first_real = held_real_q;
        first_imag = held_imag_q;
        second_real = 25'(in_real[1]);
        second_imag = 25'(in_imag[1]);
      end
      default: begin
        first_real = in_real[2];
        first_imag = in_imag[2];
        second_real = 25'(in_real[3]);
        second_imag = 25'(in_imag[3]);
      end
    endcase
    if (split_mode) begin
      first_real = split_real;
      first_imag = split_imag;
    end
  end

  // the first multiplier also serves the split pass, so it works on the 2048-point circle
  logic [23:0] first_sum_digits;
  logic [23:0] first_real_digits;
  logic [23:0] first_imag_digits;
  logic [23:0] second_sum_digits;
  logic [23:0] second_real_digits;
  logic [23:0] second_imag_digits;

  bf_fft_twiddle #(
    .ANGLE_BITS (11)
  ) u_first_twiddle (
    .clk         (clk),
    .angle       (first_angle),
    .sum_digits  (first_sum_digits),
    .real_digits (first_real_digits),
    .imag_digits (first_imag_digits)
  );

  bf_fft_twiddle #(
    .ANGLE_BITS (10)
  ) u_second_twiddle (
    .clk         (clk),
    .angle       (second_angle),
    .sum_digits  (second_sum_digits),
    .real_digits (second_real_digits),
    .imag_digits (second_imag_digits)
  );

  // butterfly words stay below 2^24 in magnitude, the split pass needs all 28 bits
  logic signed [24:0] second_product_real;
  logic signed [24:0] second_product_imag;

  bf_fft_cmul #(
    .WIDTH (28)
  ) u_first_cmul (
    .clk         (clk),
    .in_real     (first_real),
    .in_imag     (first_imag),
    .sum_digits  (first_sum_digits),
    .real_digits (first_real_digits),
    .imag_digits (first_imag_digits),
    .out_real    (product_real),
    .out_imag    (product_imag)
  );

  bf_fft_cmul #(
    .WIDTH (25)
  ) u_second_cmul (
    .clk         (clk),
    .in_real     (second_real),
    .in_imag     (second_imag),
    .sum_digits  (second_sum_digits),
    .real_digits (second_real_digits),
    .imag_digits (second_imag_digits),
    .out_real    (second_product_real),
    .out_imag    (second_product_imag)
  );

  // products one cycle late and x0 four cycles late
  logic signed [27:0] first_late_real_q;
  logic signed [27:0] first_late_imag_q;
  logic signed [27:0] second_late_real_q;
  logic signed [27:0] second_late_imag_q;
  logic signed [27:0] zero_real_q [4];
  logic signed [27:0] zero_imag_q [4];

  always_ff @(posedge clk) begin
    first_late_real_q <= product_real;
    first_late_imag_q <= product_imag;
    second_late_real_q <= 28'(second_product_real);
    second_late_imag_q <= 28'(second_product_imag);
    zero_real_q[0] <= in_real[0];
    zero_imag_q[0] <= in_imag[0];
    for (int i = 1; i < 4; i++) begin
      zero_real_q[i] <= zero_real_q[i-1];
      zero_imag_q[i] <= zero_imag_q[i-1];
    end
  end

  // branch words of the butterfly being combined
  logic signed [27:0] branch_real [4];
  logic signed [27:0] branch_imag [4];

  always_comb begin
    branch_real[0] = zero_real_q[3];
    branch_imag[0] = zero_imag_q[3];
    if (combine_second) begin
      branch_real[1] = second_late_real_q;
      branch_imag[1] = second_late_imag_q;
      branch_real[2] = product_real;
      branch_imag[2] = product_imag;
      branch_real[3] = 28'(second_product_real);
      branch_imag[3] = 28'(second_product_imag);
    end else begin
      branch_real[1] = first_late_real_q;
      branch_imag[1] = first_late_imag_q;
      branch_real[2] = second_late_real_q;
      branch_imag[2] = second_late_imag_q;
      branch_real[3] = product_real;
      branch_imag[3] = product_imag;
    end
  end

  // first adder level
  logic signed [27:0] sum_even_real_q;
  logic signed [27:0] sum_even_imag_q;
  logic signed [27:0] difference_even_real_q;
  logic signed [27:0] difference_even_imag_q;
  logic signed [27:0] sum_odd_real_q;
  logic signed [27:0] sum_odd_imag_q;
  logic signed [27:0] difference_odd_real_q;
  logic signed [27:0] difference_odd_imag_q;

  always_ff @(posedge clk) begin
    sum_even_real_q <= branch_real[0] + branch_real[2];
    sum_even_imag_q <= branch_imag[0] + branch_imag[2];
    difference_even_real_q <= branch_real[0] - branch_real[2];
    difference_even_imag_q <= branch_imag[0] - branch_imag[2];
    sum_odd_real_q <= branch_real[1] + branch_real[3];
    sum_odd_imag_q <= branch_imag[1] + branch_imag[3];
    difference_odd_real_q <= branch_real[1] - branch_real[3];
    difference_odd_imag_q <= branch_imag[1] - branch_imag[3];
  end

  // second adder level, registered by the memory write stage
  assign out_real[0] = sum_even_real_q + sum_odd_real_q;
  assign out_imag[0] = sum_even_imag_q + sum_odd_imag_q;
  assign out_real[1] = difference_even_real_q + difference_odd_imag_q;
  assign out_imag[1] = difference_even_imag_q - difference_odd_real_q;
  assign out_real[2] = sum_even_real_q - sum_odd_real_q;
  assign out_imag[2] = sum_even_imag_q - sum_odd_imag_q;
  assign out_real[3] = difference_even_real_q - difference_odd_imag_q;
  assign out_imag[3] = difference_even_imag_q + difference_odd_real_q;

endmodule
