module bf_spectrum_store
  import bf_pkg::*;
#(
  parameter int TAG_WIDTH = 3
) (
  input  logic                       clk,
  input  logic                       lane_clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [BIST_BUS_BITS-1:0]   bist_bus,
  output logic [MACROS_PER_LANE-1:0] bist_fail,
  input  logic                       write_valid,
  input  logic [MACROS_PER_LANE-1:0] write_select,
  input  logic [10:0]                write_address,
  input  logic [38:0]                write_data,
  input  logic                       read_valid,
  input  logic [MACROS_PER_LANE-1:0] read_select,
  input  logic [10:0]                read_address,
  input  logic [TAG_WIDTH-1:0]       read_tag,
  output logic [38:0]                read_word,
  output logic [TAG_WIDTH-1:0]       word_tag,
  output logic                       busy
);

  // edge 0, port registers with the source select ahead of them
  logic [MACROS_PER_LANE-1:0] ce_q;
  logic                       we_q;
  logic [10:0]                address_q;
  logic [38:0]                wdata_q;
  logic [TAG_WIDTH-1:0]       address_tag_q;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      ce_q <= '0;
      we_q <= 1'b0;
    end else if (write_valid) begin
      ce_q <= write_select;
      we_q <= 1'b1;
    end else if (read_valid) begin
      ce_q <= read_select;
      we_q <= 1'b0;
    end else begin
      ce_q <= '0;
      we_q <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    address_q <= write_valid ? write_address : read_address;
    wdata_q <= write_data;
    address_tag_q <= read_tag;
  end

  // macros
  logic [38:0] read_data [MACROS_PER_LANE];

  for (genvar j = 0; j < MACROS_PER_LANE; j++) begin : g_macro
    bf_collar #(
      .DEPTH        (2048),
      .WIDTH        (39),
      .ADDRESS_BITS (11)
    ) u_collar (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .bist_bus     (bist_bus),
      .func_ce      (ce_q[j]),
      .func_we      (we_q),
      .func_address (address_q),
      .func_wdata   (wdata_q),
      .read_data    (read_data[j]),
      .fail         (bist_fail[j])
    );
  end

  // edge 1, bank select of the read in flight
  logic [MACROS_PER_LANE-1:0] bank_q;
  logic [TAG_WIDTH-1:0]       bank_tag_q;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      bank_q <= '0;
    end else begin
      bank_q <= we_q ? '0 : ce_q;
    end
  end

  always_ff @(posedge lane_clk) begin
    bank_tag_q <= address_tag_q;
  end

  // edge 2, read register
  logic [38:0] selected_word;

  always_comb begin
    selected_word = '0;
    for (int j = 0; j < MACROS_PER_LANE; j++) begin
      selected_word = selected_word | (read_data[j] & {39{bank_q[j]}});
    end
  end

  always_ff @(posedge lane_clk) begin
    read_word <= selected_word;
    word_tag <= bank_tag_q;
  end

  assign busy = (|ce_q) | (|bank_q);

endmodule
