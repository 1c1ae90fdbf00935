module bf_fft_twiddle #(
  parameter int ANGLE_BITS = 10
) (
  input  logic                  clk,
  input  logic [ANGLE_BITS-1:0] angle,
  output logic [23:0]           sum_digits,
  output logic [23:0]           real_digits,
  output logic [23:0]           imag_digits
);

  localparam int INDEX_BITS = ANGLE_BITS - 2;
  localparam int OFFSET_BITS = ANGLE_BITS - 3;
  localparam logic [INDEX_BITS-1:0] EIGHTH = INDEX_BITS'(2 ** OFFSET_BITS);

  // radix-4 booth digits of a 16-bit value as {negative, two, one}
  function automatic logic [23:0] booth(input logic [15:0] value);
    logic [16:0] extended;
    logic [2:0]  window;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;
    extended = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      window = extended[2*i +: 3];
      one[i] = window[0] ^ window[1];
      two[i] = (window == 3'b011) | (window == 3'b100);
      negative[i] = window[2];
    end
    return {negative, two, one};
  endfunction

  // fold into the first octant
  logic [2:0]             octant;
  logic [OFFSET_BITS-1:0] offset;
  logic [2:0]             octant_q;
  logic [INDEX_BITS-1:0]  index_q;

  assign octant = angle[ANGLE_BITS-1 -: 3];
  assign offset = angle[OFFSET_BITS-1:0];

  always_ff @(posedge clk) begin
    octant_q <= octant;
    if (octant[0]) begin
      index_q <= EIGHTH - INDEX_BITS'(offset);
    end else begin
      index_q <= INDEX_BITS'(offset);
    end
  end

  // table lookup
  logic [14:0] table_cosine;
  logic [14:0] table_sine;
  logic [14:0] table_cosine_q;
  logic [14:0] table_sine_q;
  logic [2:0]  table_octant_q;

  bf_fft_twiddle_rom #(
    .ANGLE_BITS (ANGLE_BITS)
  ) u_rom (
    .index  (index_q),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    table_cosine_q <= table_cosine;
    table_sine_q <= table_sine;
    table_octant_q <= octant_q;
  end

  // octant symmetry
  logic               swap;
  logic               negate_cosine;
  logic               negate_sine;
  logic signed [15:0] cosine_magnitude;
  logic signed [15:0] sine_magnitude;
  logic signed [15:0] cosine_q;
  logic signed [15:0] sine_q;

  assign swap = table_octant_q[0] ^ table_octant_q[1];
  assign negate_cosine = table_octant_q[2] ^ table_octant_q[1];
  assign negate_sine = table_octant_q[2];
  assign cosine_magnitude = swap ? {1'b0, table_sine_q} : {1'b0, table_cosine_q};
  assign sine_magnitude = swap ? {1'b0, table_cosine_q} : {1'b0, table_sine_q};

  always_ff @(posedge clk) begin
    cosine_q <= negate_cosine ? -cosine_magnitude : cosine_magnitude;
    sine_q <= negate_sine ? -sine_magnitude : sine_magnitude;
  end

  // coefficients of the three-product form, their magnitudes stay below 23,171
  logic signed [15:0] real_coefficient;
  logic signed [15:0] imag_coefficient;

  assign real_coefficient = -sine_q - cosine_q;
  assign imag_coefficient = cosine_q - sine_q;

  always_ff @(posedge clk) begin
    sum_digits <= booth(cosine_q);
    real_digits <= booth(real_coefficient);
    imag_digits <= booth(imag_coefficient);
  end

endmodule
