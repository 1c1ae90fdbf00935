module bf_fft
  import bf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [BIST_BUS_BITS-1:0] bist_bus,
  output logic [7:0]               bist_fail,
  input  logic [9:0]               shot_k0,
  output logic                     fft_load_ready,
  output logic                     fft_idle,
  input  logic                     fft_load_valid,
  input  logic [63:0]              fft_load_data,
  input  logic [4:0]               fft_load_channel,
  input  logic                     fft_load_end,
  input  logic                     fft_load_good,
  output logic                     fft_echo_done,
  output logic [4:0]               fft_echo_channel,
  output logic                     echo_write_valid,
  output logic [4:0]               echo_write_channel,
  output logic [8:0]               echo_write_bin,
  output logic [38:0]              echo_write_data,
  output logic                     sat_fft_pulse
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
  logic busy;
  logic gated_clk;

  bf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | fft_load_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign fft_load_ready = ~busy;
  assign fft_idle = ~busy;

  // sequencer and memory port registers
  logic        macro_ce [8];
  logic        macro_we [8];
  logic [7:0]  macro_address [8];
  logic        write_load;
  logic [1:0]  load_bank;
  logic [1:0]  write_rotation;
  logic        read_enable;
  logic        read_buffer;
  logic [1:0]  read_bank [4];
  logic [1:0]  feed_phase;
  logic        combine_second;
  logic        split_mode;
  logic [10:0] first_angle;
  logic [9:0]  second_angle;
  logic        split_valid;
  logic        split_last;
  logic [8:0]  split_bin;
  logic        split_done;
  logic [4:0]  channel;

  bf_fft_control u_control (
    .clk            (gated_clk),
    .rst            (rst),
    .shot_k0        (shot_k0),
    .load_valid     (fft_load_valid),
    .load_channel   (fft_load_channel),
    .load_end       (fft_load_end),
    .load_good      (fft_load_good),
    .split_done     (split_done),
    .busy           (busy),
    .done           (fft_echo_done),
    .channel        (channel),
    .macro_ce       (macro_ce),
    .macro_we       (macro_we),
    .macro_address  (macro_address),
    .write_load     (write_load),
    .load_bank      (load_bank),
    .write_rotation (write_rotation),
    .read_enable    (read_enable),
    .read_buffer    (read_buffer),
    .read_bank      (read_bank),
    .feed_phase     (feed_phase),
    .combine_second (combine_second),
    .split_mode     (split_mode),
    .first_angle    (first_angle),
    .second_angle   (second_angle),
    .split_valid    (split_valid),
    .split_last     (split_last),
    .split_bin      (split_bin)
  );

  assign fft_echo_channel = channel;
  assign echo_write_channel = channel;

  // load words, two samples each
  logic signed [27:0] even_real;
  logic signed [27:0] even_imag;
  logic signed [27:0] odd_real;
  logic signed [27:0] odd_imag;

  assign even_real = 28'(signed'(fft_load_data[15:0]));
  assign even_imag = 28'(signed'(fft_load_data[31:16]));
  assign odd_real = 28'(signed'(fft_load_data[47:32]));
  assign odd_imag = 28'(signed'(fft_load_data[63:48]));

  // write data registers, common to both buffers
  logic signed [27:0] result_real [4];
  logic signed [27:0] result_imag [4];
  logic signed [27:0] write_real_q [4];
  logic signed [27:0] write_imag_q [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    logic [1:0] source;

    assign source = 2'(bank) - write_rotation;

    always_ff @(posedge gated_clk) begin
      if (write_load & (2'(bank) == load_bank)) begin
        write_real_q[bank] <= even_real;
        write_imag_q[bank] <= even_imag;
      end else if (write_load) begin
        write_real_q[bank] <= odd_real;
        write_imag_q[bank] <= odd_imag;
      end else begin
        write_real_q[bank] <= result_real[source];
        write_imag_q[bank] <= result_imag[source];
      end
    end
  end

  // memories through their collars
  logic [63:0] read_data [8];

  for (genvar macro = 0; macro < 8; macro++) begin : g_memory
    logic [63:0] write_word;

    assign write_word = {32'(write_imag_q[macro % 4]), 32'(write_real_q[macro % 4])};

    bf_collar #(
      .DEPTH        (256),
      .WIDTH        (64),
      .ADDRESS_BITS (8)
    ) u_collar (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .bist_bus     (bist_bus_q),
      .func_ce      (macro_ce[macro]),
      .func_we      (macro_we[macro]),
      .func_address (macro_address[macro]),
      .func_wdata   (write_word),
      .read_data    (read_data[macro]),
      .fail         (bist_fail[macro])
    );
  end

  // read registers
  logic signed [27:0] operand_real_q [4];
  logic signed [27:0] operand_imag_q [4];

  for (genvar m = 0; m < 4; m++) begin : g_read
    logic [2:0] source;

    assign source = {read_buffer, read_bank[m]};

    always_ff @(posedge gated_clk) begin
      if (read_enable) begin
        operand_real_q[m] <= read_data[source][27:0];
        operand_imag_q[m] <= read_data[source][59:32];
      end
    end
  end

  // radix-4 stages and split pass
  logic signed [27:0] split_real;
  logic signed [27:0] split_imag;
  logic signed [27:0] product_real;
  logic signed [27:0] product_imag;
  logic               split_out_last;

  bf_fft_butterfly u_butterfly (
    .clk            (gated_clk),
    .feed_phase     (feed_phase),
    .combine_second (combine_second),
    .split_mode     (split_mode),
    .first_angle    (first_angle),
    .second_angle   (second_angle),
    .in_real        (operand_real_q),
    .in_imag        (operand_imag_q),
    .split_real     (split_real),
    .split_imag     (split_imag),
    .out_real       (result_real),
    .out_imag       (result_imag),
    .product_real   (product_real),
    .product_imag   (product_imag)
  );

  bf_fft_split u_split (
    .clk           (gated_clk),
    .rst           (rst),
    .in_valid      (split_valid),
    .in_last       (split_last),
    .in_bin        (split_bin),
    .low_real      (operand_real_q[0]),
    .low_imag      (operand_imag_q[0]),
    .high_real     (operand_real_q[1]),
    .high_imag     (operand_imag_q[1]),
    .odd_real      (split_real),
    .odd_imag      (split_imag),
    .product_real  (product_real),
    .product_imag  (product_imag),
    .out_valid     (echo_write_valid),
    .out_last      (split_out_last),
    .out_bin       (echo_write_bin),
    .out_data      (echo_write_data),
    .out_saturated (sat_fft_pulse)
  );

  assign split_done = echo_write_valid & split_out_last;

endmodule
