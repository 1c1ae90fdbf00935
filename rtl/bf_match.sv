module bf_match
  import bf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                beam_valid,
  input  logic [24:0]         rx_i,
  input  logic [24:0]         rx_q,
  input  logic [24:0]         ref_i,
  input  logic [24:0]         ref_q,
  input  logic [TAG_BITS-1:0] beam_tag,
  output logic                match_valid,
  output logic [31:0]         match_i,
  output logic [31:0]         match_q,
  output logic [TAG_BITS-1:0] match_tag,
  output logic                sat_match_pulse
);

  // a beam comes at most once every GROUPS cycles, so one multiplier takes the four products of a beam in turn:
  // step 0 Rr Hr and step 1 Ri Hi add up to Sr, step 2 Ri Hr less step 3 Rr Hi make Si

  // match clock
  logic match_clk;
  logic step_active;
  logic operand_valid_q;
  logic partial_valid_q;
  logic product_valid_q;
  logic done_q;

  bf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (beam_valid | step_active | operand_valid_q | partial_valid_q | product_valid_q | done_q
                  | match_valid | sat_match_pulse | rst),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  // beam registers
  logic [24:0]         rx_i_q;
  logic [24:0]         rx_q_q;
  logic [24:0]         ref_i_q;
  logic [24:0]         ref_q_q;
  logic [TAG_BITS-1:0] beam_tag_q;

  always_ff @(posedge match_clk) begin
    if (beam_valid) begin
      rx_i_q <= rx_i;
      rx_q_q <= rx_q;
      ref_i_q <= ref_i;
      ref_q_q <= ref_q;
      beam_tag_q <= beam_tag;
    end
  end

  // step count
  logic [1:0] step_count;

  always_ff @(posedge match_clk) begin
    if (rst) begin
      step_active <= 1'b0;
      step_count <= 2'd0;
    end else if (beam_valid) begin
      step_active <= 1'b1;
      step_count <= 2'd0;
    end else if (step_active) begin
      step_active <= (step_count != 2'd3);
      step_count <= step_count + 2'd1;
    end
  end

  // operand registers
  logic [24:0]         operand_a_q;
  logic [24:0]         operand_b_q;
  logic [1:0]          operand_step_q;
  logic [TAG_BITS-1:0] result_tag_q;

  always_ff @(posedge match_clk) begin
    operand_a_q <= (step_count[1] ^ step_count[0]) ? rx_q_q : rx_i_q;
    operand_b_q <= step_count[0] ? ref_q_q : ref_i_q;
    operand_step_q <= step_count;
  end

  always_ff @(posedge match_clk) begin
    if (step_active && (step_count == 2'd3)) begin
      result_tag_q <= beam_tag_q;
    end
  end

  // operand halves: low 13 bits unsigned, high 12 bits signed
  logic [12:0]        a_low;
  logic [12:0]        b_low;
  logic signed [25:0] a_low_wide;
  logic signed [25:0] b_low_wide;
  logic signed [25:0] a_high_wide;
  logic signed [25:0] b_high_wide;

  assign a_low = operand_a_q[12:0];
  assign b_low = operand_b_q[12:0];
  assign a_low_wide = 26'(signed'({1'b0, a_low}));
  assign b_low_wide = 26'(signed'({1'b0, b_low}));
  assign a_high_wide = 26'(signed'(operand_a_q[24:13]));
  assign b_high_wide = 26'(signed'(operand_b_q[24:13]));

  // partial products
  logic [25:0]        low_low_q;
  logic signed [23:0] high_high_q;
  logic signed [25:0] high_low_q;
  logic signed [25:0] low_high_q;
  logic [1:0]         partial_step_q;

  always_ff @(posedge match_clk) begin
    low_low_q <= a_low * b_low;
    high_high_q <= 24'(a_high_wide * b_high_wide);
    high_low_q <= a_high_wide * b_low_wide;
    low_high_q <= a_low_wide * b_high_wide;
    partial_step_q <= operand_step_q;
  end

  // product; the high-high and low-low parts do not overlap, so they join without an adder
  logic signed [49:0] outer;
  logic signed [49:0] product_q;
  logic [1:0]         product_step_q;

  assign outer = {high_high_q, low_low_q};

  always_ff @(posedge match_clk) begin
    product_q <= outer + ((50'(high_low_q) + 50'(low_high_q)) <<< 13);
    product_step_q <= partial_step_q;
  end

  // accumulators, started at the rounding constant of 12 bits
  logic signed [50:0] real_sum_q;
  logic signed [50:0] imag_sum_q;

  always_ff @(posedge match_clk) begin
    if (product_valid_q) begin
      case (product_step_q)
        2'd0: real_sum_q <= 51'sd2048 + 51'(product_q);
        2'd1: real_sum_q <= real_sum_q + 51'(product_q);
        2'd2: imag_sum_q <= 51'sd2048 + 51'(product_q);
        default: imag_sum_q <= imag_sum_q - 51'(product_q);
      endcase
    end
  end

  // round and saturate to 32 bits
  logic signed [38:0] real_rounded;
  logic signed [38:0] imag_rounded;
  logic               real_clamp;
  logic               imag_clamp;
  logic [31:0]        real_limit;
  logic [31:0]        imag_limit;

  assign real_rounded = real_sum_q[50:12];
  assign imag_rounded = imag_sum_q[50:12];
  assign real_clamp = (real_rounded[38:31] != {8{real_rounded[38]}});
  assign imag_clamp = (imag_rounded[38:31] != {8{imag_rounded[38]}});
  assign real_limit = real_rounded[38] ? 32'h8000_0000 : 32'h7fff_ffff;
  assign imag_limit = imag_rounded[38] ? 32'h8000_0000 : 32'h7fff_ffff;

  always_ff @(posedge match_clk) begin
    if (done_q) begin
      match_i <= real_clamp ? real_limit : real_rounded[31:0];
      match_q <= imag_clamp ? imag_limit : imag_rounded[31:0];
      match_tag <= result_tag_q;
    end
  end

  // valid flags
  always_ff @(posedge match_clk) begin
    if (rst) begin
      operand_valid_q <= 1'b0;
      partial_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      done_q <= 1'b0;
      match_valid <= 1'b0;
      sat_match_pulse <= 1'b0;
    end else begin
      operand_valid_q <= step_active;
      partial_valid_q <= operand_valid_q;
      product_valid_q <= partial_valid_q;
      done_q <= product_valid_q & (product_step_q == 2'd3);
      match_valid <= done_q;
      sat_match_pulse <= done_q & (real_clamp | imag_clamp);
    end
  end

  // the four steps of a beam must end before the next beam
  always_ff @(posedge clk) begin
    if (!rst && beam_valid) begin
      assert (!step_active || (step_count == 2'd3))
        else $error("beams closer than four cycles");
    end
  end

endmodule
