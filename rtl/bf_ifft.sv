module bf_ifft
  import bf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [BIST_BUS_BITS-1:0] bist_bus,
  output logic [7:0]               bist_fail,
  input  logic                     match_valid,
  input  logic [31:0]              match_i,
  input  logic [31:0]              match_q,
  input  logic [TAG_BITS-1:0]      match_tag,
  output logic [1:0]               buffer_free,
  output logic                     ifft_empty,
  output logic                     voxel_valid,
  output logic [31:0]              voxel0_i,
  output logic [31:0]              voxel0_q,
  output logic [31:0]              voxel1_i,
  output logic [31:0]              voxel1_q,
  output logic                     voxel_last,
  output logic [8:0]               voxel_line,
  input  logic                     voxel_ready,
  output logic                     sat_ifft_pulse
);

  // memory test bus
  logic [BIST_BUS_BITS-1:0] bist_bus_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_bus_q <= '0;
    end else begin
      bist_bus_q <= bist_bus;
    end
  end

  // unit clock
  logic gated_clk;
  logic control_busy;
  logic [7:0] bank_ce;
  logic busy;

  assign busy = control_busy | (|bank_ce) | sat_ifft_pulse;

  bf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | match_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // control
  logic [1:0] engine_owns;
  logic       request_read;
  logic       request_write;
  logic [1:0] request_mask;
  logic [1:0] read_bank;
  logic [6:0] read_row;
  logic [6:0] read_row_pair;
  logic [1:0] write_bank;
  logic [6:0] write_row;
  logic [6:0] write_row_pair;
  logic       arrival_load;
  logic [2:0] arrival_source;
  logic [1:0] arrival_mask;
  logic [7:0] exponent;

  bf_ifft_control u_control (
    .clk            (gated_clk),
    .rst            (rst),
    .match_valid    (match_valid),
    .match_tag      (match_tag),
    .buffer_free    (buffer_free),
    .busy           (control_busy),
    .engine_owns    (engine_owns),
    .request_read   (request_read),
    .request_write  (request_write),
    .request_mask   (request_mask),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .read_row_pair  (read_row_pair),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_row_pair (write_row_pair),
    .arrival_load   (arrival_load),
    .arrival_source (arrival_source),
    .arrival_mask   (arrival_mask),
    .exponent       (exponent),
    .voxel_valid    (voxel_valid),
    .voxel_last     (voxel_last),
    .voxel_line     (voxel_line),
    .voxel_ready    (voxel_ready)
  );

  assign ifft_empty = &buffer_free;

  // butterfly datapath
  logic [7:0][63:0] bank_rdata;
  logic [63:0]      word_u;
  logic [63:0]      word_v;
  logic [63:0]      result_sum;
  logic [63:0]      result_difference;
  logic             result_saturated;

  bf_ifft_butterfly u_butterfly (
    .clk               (gated_clk),
    .read_data         (bank_rdata),
    .load              (arrival_load),
    .source            (arrival_source),
    .mask              (arrival_mask),
    .exponent          (exponent),
    .word_u            (word_u),
    .word_v            (word_v),
    .result_sum        (result_sum),
    .result_difference (result_difference),
    .result_saturated  (result_saturated)
  );

  assign voxel0_i = word_u[31:0];
  assign voxel0_q = word_u[63:32];
  assign voxel1_i = word_v[31:0];
  assign voxel1_q = word_v[63:32];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sat_ifft_pulse <= 1'b0;
    end else begin
      sat_ifft_pulse <= request_write & result_saturated;
    end
  end

  // match write fields
  logic       match_buffer;
  logic [8:0] match_bin;
  logic [1:0] match_bank;

  assign match_buffer = match_tag[TAG_BUFFER];
  assign match_bin = match_tag[TAG_BIN +: 9];
  assign match_bank = {^(match_bin & 9'h0aa), ^(match_bin & 9'h155)};

  // a line never writes into the buffer being transformed or read out
  always_ff @(posedge gated_clk) begin
    if (!rst && match_valid) begin
      assert (!engine_owns[match_buffer]);
    end
  end

  // banks: buffer 0 is ifft[0..3], buffer 1 is ifft[4..7]
  for (genvar m = 0; m < 8; m++) begin : g_bank
    localparam int BUFFER = m / 4;
    localparam logic [1:0] BANK = 2'(m % 4);

    logic        read_first;
    logic        read_here;
    logic        write_first;
    logic        write_here;
    logic        match_here;
    logic        ce_q;
    logic        we_q;
    logic [6:0]  address_q;
    logic [63:0] wdata_q;

    assign read_first = read_bank == BANK;
    assign read_here = request_read & (read_first | ((read_bank ^ request_mask) == BANK));
    assign write_first = write_bank == BANK;
    assign write_here = request_write & (write_first | ((write_bank ^ request_mask) == BANK));
    assign match_here = match_valid & (match_buffer == BUFFER[0]) & (match_bank == BANK);

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        ce_q <= 1'b0;
      end else if (engine_owns[BUFFER]) begin
        ce_q <= read_here | write_here;
      end else begin
        ce_q <= match_here;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (engine_owns[BUFFER]) begin
        we_q <= ~read_here;
        address_q <= read_here ? (read_first ? read_row : read_row_pair) : (write_first ? write_row : write_row_pair);
        wdata_q <= write_first ? result_sum : result_difference;
      end else begin
        we_q <= 1'b1;
        address_q <= match_bin[8:2];
        wdata_q <= {match_q, match_i};
      end
    end

    assign bank_ce[m] = ce_q;

    bf_collar #(
      .DEPTH        (128),
      .WIDTH        (64),
      .ADDRESS_BITS (7)
    ) u_collar (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .bist_bus     (bist_bus_q),
      .func_ce      (ce_q),
      .func_we      (we_q),
      .func_address (address_q),
      .func_wdata   (wdata_q),
      .read_data    (bank_rdata[m]),
      .fail         (bist_fail[m])
    );

    // the schedule never reads and writes one bank in the same cycle
    always_ff @(posedge gated_clk) begin
      if (!rst && engine_owns[BUFFER]) begin
        assert (!(read_here && write_here));
      end
    end
  end

endmodule
