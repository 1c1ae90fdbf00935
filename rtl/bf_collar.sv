module bf_collar #(
  parameter int DEPTH = 2048,
  parameter int WIDTH = 39,
  parameter int ADDRESS_BITS = 11
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [16:0]             bist_bus,
  input  logic                    func_ce,
  input  logic                    func_we,
  input  logic [ADDRESS_BITS-1:0] func_address,
  input  logic [WIDTH-1:0]        func_wdata,
  output logic [WIDTH-1:0]        read_data,
  output logic                    fail
);

  import bf_pkg::*;

  localparam int PART_BITS = 16;
  localparam int PARTS = (WIDTH + PART_BITS - 1) / PART_BITS;
  localparam int PADDED_BITS = PARTS * PART_BITS;

  // bus fields
  logic        bist_valid;
  logic        bist_write;
  logic [10:0] bist_address;
  logic        bist_invert;
  logic        bist_checker;
  logic        bist_clear;

  assign bist_valid = bist_bus[BIST_VALID];
  assign bist_write = bist_bus[BIST_WRITE];
  assign bist_address = bist_bus[BIST_ADDRESS +: 11];
  assign bist_invert = bist_bus[BIST_INVERT];
  assign bist_checker = bist_bus[BIST_CHECKER];
  assign bist_clear = bist_bus[BIST_CLEAR];

  // address range
  logic bist_in_range;

  if (ADDRESS_BITS < 11) begin : g_range
    assign bist_in_range = ~|bist_address[10:ADDRESS_BITS];
  end else begin : g_range
    assign bist_in_range = 1'b1;
  end

  // select register
  logic select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= 1'b0;
    end else begin
      select_q <= bist_bus[BIST_SELECT];
    end
  end

  // test side operation and pattern
  logic             test_select;
  logic             bist_ce;
  logic             bist_compare;
  logic             pattern_even;
  logic             pattern_odd;
  logic [WIDTH-1:0] bist_pattern;

  assign test_select = select_q | scan_en;
  assign bist_ce = bist_valid & bist_in_range & ~scan_en;
  assign bist_compare = select_q & bist_ce & ~bist_write;

  // a word holds only two bit values, one for even and one for odd bit positions
  assign pattern_even = bist_invert ^ (bist_checker & bist_address[0]);
  assign pattern_odd = bist_invert ^ (bist_checker & ~bist_address[0]);

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      bist_pattern[i] = (i % 2 == 1) ? pattern_odd : pattern_even;
    end
  end

  // test multiplexer
  logic                    macro_ce;
  logic                    macro_we;
  logic [ADDRESS_BITS-1:0] macro_address;
  logic [WIDTH-1:0]        macro_wdata;

  assign macro_ce = test_select ? bist_ce : func_ce;
  assign macro_we = test_select ? bist_write : func_we;
  assign macro_address = test_select ? bist_address[ADDRESS_BITS-1:0] : func_address;
  assign macro_wdata = test_select ? bist_pattern : func_wdata;

  // macro clock
  logic gated_clk;

  bf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // macro
  if (DEPTH == 2048 && WIDTH == 39) begin : g_sram
    bf_sram_2048x39 u_sram (
      .clk     (gated_clk),
      .ce      (macro_ce),
      .we      (macro_we),
      .address (macro_address),
      .wdata   (macro_wdata),
      .rdata   (read_data)
    );
  end else if (DEPTH == 256 && WIDTH == 256) begin : g_sram
    bf_sram_256x256 u_sram (
      .clk     (gated_clk),
      .ce      (macro_ce),
      .we      (macro_we),
      .address (macro_address),
      .wdata   (macro_wdata),
      .rdata   (read_data)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_sram
    bf_sram_256x64 u_sram (
      .clk     (gated_clk),
      .ce      (macro_ce),
      .we      (macro_we),
      .address (macro_address),
      .wdata   (macro_wdata),
      .rdata   (read_data)
    );
  end else if (DEPTH == 128 && WIDTH == 64) begin : g_sram
    bf_sram_128x64 u_sram (
      .clk     (gated_clk),
      .ce      (macro_ce),
      .we      (macro_we),
      .address (macro_address),
      .wdata   (macro_wdata),
      .rdata   (read_data)
    );
  end

  // compare stage 1, expected data
  logic       compare_q;
  logic [1:0] expected_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= bist_compare;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_compare) begin
      expected_q <= {pattern_odd, pattern_even};
    end
  end

  // compare stage 2, partial reduction
  logic [WIDTH-1:0]       expected_word;
  logic [PADDED_BITS-1:0] difference;
  logic                   partial_valid_q;
  logic [PARTS-1:0]       partial_q;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      expected_word[i] = (i % 2 == 1) ? expected_q[1] : expected_q[0];
    end
  end

  assign difference = PADDED_BITS'(read_data ^ expected_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= compare_q;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_q) begin
      for (int p = 0; p < PARTS; p++) begin
        partial_q[p] <= |difference[p*PART_BITS +: PART_BITS];
      end
    end
  end

  // sticky fail flag
  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (partial_valid_q & |partial_q) begin
      fail <= 1'b1;
    end
  end

endmodule
