module bf_tree
  import bf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic                in_first_group,
  input  logic                in_last_group,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [LANES*20-1:0] in_i,
  input  logic [LANES*20-1:0] in_q,
  output logic                beam_valid,
  output logic [24:0]         beam_i,
  output logic [24:0]         beam_q,
  output logic [TAG_BITS-1:0] beam_tag
);

  localparam int SUM_BITS = 20 + $clog2(LANES);

  // tree clock
  logic tree_clk;
  logic sum_valid_q;

  bf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | sum_valid_q | beam_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  // edge 7, sum of the lanes
  logic signed [SUM_BITS-1:0] lane_sum_i;
  logic signed [SUM_BITS-1:0] lane_sum_q;

  always_comb begin
    lane_sum_i = '0;
    lane_sum_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum_i = lane_sum_i + SUM_BITS'(signed'(in_i[20*lane +: 20]));
      lane_sum_q = lane_sum_q + SUM_BITS'(signed'(in_q[20*lane +: 20]));
    end
  end

  logic signed [SUM_BITS-1:0] sum_i_q;
  logic signed [SUM_BITS-1:0] sum_q_q;
  logic                       sum_first_q;
  logic                       sum_last_q;
  logic [TAG_BITS-1:0]        sum_tag_q;

  always_ff @(posedge tree_clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
      sum_first_q <= 1'b0;
      sum_last_q <= 1'b0;
    end else begin
      sum_valid_q <= in_valid;
      sum_first_q <= in_first_group;
      sum_last_q <= in_last_group;
    end
  end

  always_ff @(posedge tree_clk) begin
    sum_i_q <= lane_sum_i;
    sum_q_q <= lane_sum_q;
    sum_tag_q <= in_tag;
  end

  // edge 8, accumulator over the groups of a bin
  logic signed [24:0] base_i;
  logic signed [24:0] base_q;

  assign base_i = sum_first_q ? 25'sd0 : signed'(beam_i);
  assign base_q = sum_first_q ? 25'sd0 : signed'(beam_q);

  always_ff @(posedge tree_clk) begin
    if (sum_valid_q) begin
      beam_i <= base_i + 25'(sum_i_q);
      beam_q <= base_q + 25'(sum_q_q);
      beam_tag <= sum_tag_q;
    end
  end

  always_ff @(posedge tree_clk) begin
    if (rst) begin
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= sum_valid_q & sum_last_q;
    end
  end

endmodule
