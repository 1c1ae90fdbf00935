module bf_delay_store
  import bf_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                       clk,
  input  logic                       lane_clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [BIST_BUS_BITS-1:0]   bist_bus,
  output logic [MACROS_PER_LANE-1:0] bist_fail,
  input  logic                       beat_valid,
  input  logic [3:0]                 beat_index,
  input  logic [63:0]                beat_data,
  input  logic                       commit,
  input  logic [8:0]                 direction,
  input  logic                       read,
  input  logic [8:0]                 read_direction,
  output logic [LANE_DELAY_BITS-1:0] next_delays,
  output logic                       busy
);

  localparam int WORDS = LANE_DELAY_BITS / 256;
  localparam int FIELDS = LANE_DELAY_BITS / 16;
  localparam int FIELDS_PER_BEAT = 4 / LANES;
  localparam int HOLD_BITS = 16 * FIELDS_PER_BEAT;

  // staging, field f comes from beat f / FIELDS_PER_BEAT
  logic [FIELDS-1:0][15:0] staging;

  always_ff @(posedge lane_clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      if (beat_valid && (beat_index == 4'(f / FIELDS_PER_BEAT))) begin
        staging[f] <= beat_data[16 * (LANE + LANES * (f % FIELDS_PER_BEAT)) +: 16];
      end
    end
  end

  // the next record's first beat can arrive in the commit cycle and overwrite its fields before the macro
  // takes the word, so those fields are held from the commit edge
  logic [HOLD_BITS-1:0]       hold_q;
  logic [LANE_DELAY_BITS-1:0] write_record;

  always_ff @(posedge lane_clk) begin
    if (commit) begin
      hold_q <= staging[FIELDS_PER_BEAT-1:0];
    end
  end

  assign write_record = {staging[FIELDS-1:FIELDS_PER_BEAT], hold_q};

  // macro j holds word j mod WORDS, and macros from WORDS on hold directions 256 to 511
  logic [MACROS_PER_LANE-1:0] commit_select;
  logic [MACROS_PER_LANE-1:0] read_select;

  always_comb begin
    for (int j = 0; j < MACROS_PER_LANE; j++) begin
      commit_select[j] = (j / WORDS) == int'(direction[8]);
      read_select[j] = (j / WORDS) == int'(read_direction[8]);
    end
  end

  // edge 0, port registers with the source select ahead of them
  logic [MACROS_PER_LANE-1:0] ce_q;
  logic                       we_q;
  logic [7:0]                 address_q;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      ce_q <= '0;
      we_q <= 1'b0;
    end else if (commit) begin
      ce_q <= commit_select;
      we_q <= 1'b1;
    end else if (read) begin
      ce_q <= read_select;
      we_q <= 1'b0;
    end else begin
      ce_q <= '0;
      we_q <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    address_q <= commit ? direction[7:0] : read_direction[7:0];
  end

  // macros
  logic [255:0] read_data [MACROS_PER_LANE];

  for (genvar j = 0; j < MACROS_PER_LANE; j++) begin : g_macro
    bf_collar #(
      .DEPTH        (256),
      .WIDTH        (256),
      .ADDRESS_BITS (8)
    ) u_collar (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .bist_bus     (bist_bus),
      .func_ce      (ce_q[j]),
      .func_we      (we_q),
      .func_address (address_q),
      .func_wdata   (write_record[256 * (j % WORDS) +: 256]),
      .read_data    (read_data[j]),
      .fail         (bist_fail[j])
    );
  end

  // edge 1, bank select of the read in flight
  logic [MACROS_PER_LANE-1:0] bank_q;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      bank_q <= '0;
    end else begin
      bank_q <= we_q ? '0 : ce_q;
    end
  end

  // edge 2, next register, gated in place of a load enable
  logic                       next_clk;
  logic [LANE_DELAY_BITS-1:0] selected_record;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      selected_record[256 * w +: 256] = bank_q[w] ? read_data[w] : read_data[WORDS + w];
    end
  end

  bf_clock_gate u_next_clock_gate (
    .clk         (clk),
    .enable      ((|bank_q) | rst),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_delays <= selected_record;
  end

  assign busy = (|ce_q) | (|bank_q);

  // a read lost to a write would leave next stale
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(commit && read))
        else $error("delay read and delay write in one cycle");
    end
  end

endmodule
