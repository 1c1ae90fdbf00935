module bf_fft_cmul #(
  parameter int WIDTH = 28
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] in_real,
  input  logic signed [WIDTH-1:0] in_imag,
  input  logic [23:0]             sum_digits,
  input  logic [23:0]             real_digits,
  input  logic [23:0]             imag_digits,
  output logic signed [WIDTH-1:0] out_real,
  output logic signed [WIDTH-1:0] out_imag
);

  localparam int SUM_BITS = WIDTH + 1;
  localparam int ROW_BITS = WIDTH + 2;
  localparam int PART_BITS = WIDTH + 10;
  localparam int TOTAL_BITS = WIDTH + 14;

  // four booth digits of one product, the value sum of d x 4^i
  function automatic logic signed [PART_BITS-1:0] part(input logic signed [SUM_BITS-1:0] operand,
                                                       input logic [3:0] one, input logic [3:0] two,
                                                       input logic [3:0] negative);
    logic signed [PART_BITS-1:0] total;
    logic signed [ROW_BITS-1:0]  multiple;
    total = '0;
    for (int i = 0; i < 4; i++) begin
      multiple = one[i] ? ROW_BITS'(operand) : (two[i] ? ROW_BITS'(operand) <<< 1 : '0);
      if (negative[i]) begin
        multiple = ~multiple;
      end
      total = total + (PART_BITS'(multiple) <<< (2 * i)) + (PART_BITS'(negative[i]) << (2 * i));
    end
    return total;
  endfunction

  // real and imaginary sum for the three-product form
  logic signed [SUM_BITS-1:0] sum_q;
  logic signed [SUM_BITS-1:0] real_q;
  logic signed [SUM_BITS-1:0] imag_q;

  always_ff @(posedge clk) begin
    sum_q <= SUM_BITS'(in_real) + SUM_BITS'(in_imag);
    real_q <= SUM_BITS'(in_real);
    imag_q <= SUM_BITS'(in_imag);
  end

  // low and high digit halves of the three products, digits arrive one cycle after the operands
  logic signed [PART_BITS-1:0] sum_low_q;
  logic signed [PART_BITS-1:0] sum_high_q;
  logic signed [PART_BITS-1:0] real_low_q;
  logic signed [PART_BITS-1:0] real_high_q;
  logic signed [PART_BITS-1:0] imag_low_q;
  logic signed [PART_BITS-1:0] imag_high_q;

  always_ff @(posedge clk) begin
    sum_low_q <= part(sum_q, sum_digits[3:0], sum_digits[11:8], sum_digits[19:16]);
    sum_high_q <= part(sum_q, sum_digits[7:4], sum_digits[15:12], sum_digits[23:20]);
    real_low_q <= part(real_q, real_digits[3:0], real_digits[11:8], real_digits[19:16]);
    real_high_q <= part(real_q, real_digits[7:4], real_digits[15:12], real_digits[23:20]);
    imag_low_q <= part(imag_q, imag_digits[3:0], imag_digits[11:8], imag_digits[19:16]);
    imag_high_q <= part(imag_q, imag_digits[7:4], imag_digits[15:12], imag_digits[23:20]);
  end

  // join and round half up by 14 bits
  logic signed [TOTAL_BITS-1:0] total_real;
  logic signed [TOTAL_BITS-1:0] total_imag;

  assign total_real = ((TOTAL_BITS'(sum_high_q) - TOTAL_BITS'(imag_high_q)) <<< 8)
                      + TOTAL_BITS'(sum_low_q) - TOTAL_BITS'(imag_low_q) + TOTAL_BITS'(8192);
  assign total_imag = ((TOTAL_BITS'(sum_high_q) + TOTAL_BITS'(real_high_q)) <<< 8)
                      + TOTAL_BITS'(sum_low_q) + TOTAL_BITS'(real_low_q) + TOTAL_BITS'(8192);

  always_ff @(posedge clk) begin
    out_real <= WIDTH'(total_real >>> 14);
    out_imag <= WIDTH'(total_imag >>> 14);
  end

endmodule
