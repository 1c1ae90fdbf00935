module bf_ifft_product (
  input  logic [33:0] multiplicand,
  input  logic [7:0]  digit_negative,
  input  logic [7:0]  digit_one,
  input  logic [7:0]  digit_two,
  output logic [48:0] product_sum,
  output logic [48:0] product_carry
);

  function automatic logic [97:0] compress(input logic [48:0] a, input logic [48:0] b, input logic [48:0] c);
    logic [48:0] sum;
    logic [48:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // radix-4 partial products, the last row holds the two's complement increments
  logic [8:0][48:0] row;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [48:0] selected;
      if (digit_one[j]) begin
        selected = 49'(signed'(multiplicand));
      end else if (digit_two[j]) begin
        selected = 49'(signed'(multiplicand)) << 1;
      end else begin
        selected = '0;
      end
      row[j] = (selected ^ {49{digit_negative[j]}}) << (2 * j);
    end
    row[8] = '0;
    for (int j = 0; j < 8; j++) begin
      row[8][2 * j] = digit_negative[j];
    end
  end

  // carry-save tree, nine rows to two
  logic [48:0] sum_a;
  logic [48:0] carry_a;
  logic [48:0] sum_b;
  logic [48:0] carry_b;
  logic [48:0] sum_c;
  logic [48:0] carry_c;
  logic [48:0] sum_d;
  logic [48:0] carry_d;
  logic [48:0] sum_e;
  logic [48:0] carry_e;
  logic [48:0] sum_f;
  logic [48:0] carry_f;

  assign {carry_a, sum_a} = compress(row[0], row[1], row[2]);
  assign {carry_b, sum_b} = compress(row[3], row[4], row[5]);
  assign {carry_c, sum_c} = compress(row[6], row[7], row[8]);
  assign {carry_d, sum_d} = compress(sum_a, carry_a, sum_b);
  assign {carry_e, sum_e} = compress(carry_b, sum_c, carry_c);
  assign {carry_f, sum_f} = compress(sum_d, carry_d, sum_e);
  assign {product_carry, product_sum} = compress(sum_f, carry_f, carry_e);

endmodule
