module bf_lane
  import bf_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [BIST_BUS_BITS-1:0]   bist_bus,
  output logic [MACROS_PER_LANE-1:0] bist_fail_echo,
  output logic [MACROS_PER_LANE-1:0] bist_fail_ref,
  output logic [MACROS_PER_LANE-1:0] bist_fail_delay,
  input  logic                       echo_write_valid,
  input  logic [4:0]                 echo_write_channel,
  input  logic [8:0]                 echo_write_bin,
  input  logic [38:0]                echo_write_data,
  input  logic                       ref_write_valid,
  input  logic [4:0]                 ref_write_element,
  input  logic [8:0]                 ref_write_bin,
  input  logic [38:0]                ref_write_data,
  input  logic                       delay_beat_valid,
  input  logic [3:0]                 delay_beat_index,
  input  logic [63:0]                delay_beat_data,
  input  logic                       delay_commit,
  input  logic [8:0]                 delay_direction,
  input  logic [9:0]                 shot_k0,
  input  logic                       delay_read,
  input  logic [8:0]                 delay_read_direction,
  input  logic                       slot_valid,
  input  logic                       slot_line_start,
  input  logic [8:0]                 slot_bin,
  input  logic [3:0]                 slot_group,
  output logic                       product_valid,
  output logic [19:0]                product_rx_i,
  output logic [19:0]                product_rx_q,
  output logic [19:0]                product_ref_i,
  output logic [19:0]                product_ref_q,
  output logic                       parity_error_pulse
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int BANK_BITS = $clog2(MACROS_PER_LANE);
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int TAG_WIDTH = 3;

  // writes for this lane
  logic echo_write_here;
  logic ref_write_here;

  assign echo_write_here = echo_write_valid & (echo_write_channel[LANE_BITS-1:0] == LANE_BITS'(LANE));
  assign ref_write_here = ref_write_valid & (ref_write_element[LANE_BITS-1:0] == LANE_BITS'(LANE));

  // lane clock
  logic lane_clk;
  logic lane_enable;
  logic lane_busy;

  assign lane_enable = echo_write_here | ref_write_here | delay_beat_valid | delay_commit | delay_read | slot_valid
                       | lane_busy | rst;

  bf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // test bus entry register, on the root clock with the collars
  logic [BIST_BUS_BITS-1:0] bist_bus_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_bus_q <= '0;
    end else begin
      bist_bus_q <= bist_bus;
    end
  end

  // slot decode
  logic [GROUP_BITS-1:0]      group;
  logic [MACROS_PER_LANE-1:0] slot_select;
  logic [10:0]                slot_address;

  assign group = slot_group[GROUP_BITS-1:0];
  assign slot_select = MACROS_PER_LANE'(1) << group[BANK_BITS-1:0];
  assign slot_address = {2'(group >> BANK_BITS), slot_bin};

  // write decode
  logic [MACROS_PER_LANE-1:0] echo_write_select;
  logic [MACROS_PER_LANE-1:0] ref_write_select;
  logic [10:0]                echo_write_address;
  logic [10:0]                ref_write_address;

  assign echo_write_select = MACROS_PER_LANE'(1) << echo_write_channel[2:LANE_BITS];
  assign ref_write_select = MACROS_PER_LANE'(1) << ref_write_element[2:LANE_BITS];
  assign echo_write_address = {echo_write_channel[4:3], echo_write_bin};
  assign ref_write_address = {ref_write_element[4:3], ref_write_bin};

  // slot count, only carried for the alignment checks
  logic [TAG_WIDTH-1:0] slot_tag;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      slot_tag <= '0;
    end else if (slot_valid) begin
      slot_tag <= slot_tag + 1'b1;
    end
  end

  // echo and reference stores, edges 0 to 2
  logic [38:0]          echo_word;
  logic [38:0]          ref_word;
  logic [TAG_WIDTH-1:0] echo_tag;
  logic [TAG_WIDTH-1:0] ref_tag;
  logic                 echo_busy;
  logic                 ref_busy;

  bf_spectrum_store #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_echo_store (
    .clk           (clk),
    .lane_clk      (lane_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .bist_bus      (bist_bus_q),
    .bist_fail     (bist_fail_echo),
    .write_valid   (echo_write_here),
    .write_select  (echo_write_select),
    .write_address (echo_write_address),
    .write_data    (echo_write_data),
    .read_valid    (slot_valid),
    .read_select   (slot_select),
    .read_address  (slot_address),
    .read_tag      (slot_tag),
    .read_word     (echo_word),
    .word_tag      (echo_tag),
    .busy          (echo_busy)
  );

  bf_spectrum_store #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_ref_store (
    .clk           (clk),
    .lane_clk      (lane_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .bist_bus      (bist_bus_q),
    .bist_fail     (bist_fail_ref),
    .write_valid   (ref_write_here),
    .write_select  (ref_write_select),
    .write_address (ref_write_address),
    .write_data    (ref_write_data),
    .read_valid    (slot_valid),
    .read_select   (slot_select),
    .read_address  (slot_address),
    .read_tag      (slot_tag),
    .read_word     (ref_word),
    .word_tag      (ref_tag),
    .busy          (ref_busy)
  );

  // delay store and next register
  logic [LANE_DELAY_BITS-1:0] next_delays;
  logic                       delay_busy;

  bf_delay_store #(
    .LANE (LANE)
  ) u_delay_store (
    .clk            (clk),
    .lane_clk       (lane_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .bist_bus       (bist_bus_q),
    .bist_fail      (bist_fail_delay),
    .beat_valid     (delay_beat_valid),
    .beat_index     (delay_beat_index),
    .beat_data      (delay_beat_data),
    .commit         (delay_commit),
    .direction      (delay_direction),
    .read           (delay_read),
    .read_direction (delay_read_direction),
    .next_delays    (next_delays),
    .busy           (delay_busy)
  );

  // current register, loaded by the first slot of a line; a gate replaces the load enable of every bit
  logic                      current_clk;
  logic [2*GROUPS-1:0][15:0] next_fields;
  logic [2*GROUPS-1:0][15:0] current_fields;

  assign next_fields = next_delays;

  bf_clock_gate u_current_clock_gate (
    .clk         (clk),
    .enable      ((slot_valid & slot_line_start) | rst),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_fields <= next_fields;
  end

  // edge 0, delay select and bin number; the first slot of a line reads next directly
  logic [15:0]          transmit_delay;
  logic [15:0]          receive_delay;
  logic [15:0]          transmit_delay_q;
  logic [15:0]          receive_delay_q;
  logic [10:0]          bin_number_q;
  logic [TAG_WIDTH-1:0] phase_tag_q;

  assign transmit_delay = slot_line_start ? next_fields[{1'b0, group}] : current_fields[{1'b0, group}];
  assign receive_delay = slot_line_start ? next_fields[{1'b1, group}] : current_fields[{1'b1, group}];

  always_ff @(posedge lane_clk) begin
    transmit_delay_q <= transmit_delay;
    receive_delay_q <= receive_delay;
    bin_number_q <= 11'(shot_k0) + 11'(slot_bin);
    phase_tag_q <= slot_tag;
  end

  // phase generators, edges 1 and 2
  logic signed [11:0]   receive_sine;
  logic signed [11:0]   receive_cosine;
  logic signed [11:0]   transmit_sine;
  logic signed [11:0]   transmit_cosine;
  logic [TAG_WIDTH-1:0] receive_phase_tag;
  logic [TAG_WIDTH-1:0] transmit_phase_tag;

  bf_phase #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_receive_phase (
    .clk        (lane_clk),
    .bin_number (bin_number_q),
    .delay      (receive_delay_q),
    .in_tag     (phase_tag_q),
    .sine       (receive_sine),
    .cosine     (receive_cosine),
    .out_tag    (receive_phase_tag)
  );

  bf_phase #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_transmit_phase (
    .clk        (lane_clk),
    .bin_number (bin_number_q),
    .delay      (transmit_delay_q),
    .in_tag     (phase_tag_q),
    .sine       (transmit_sine),
    .cosine     (transmit_cosine),
    .out_tag    (transmit_phase_tag)
  );

  // rotators, edges 3 to 5
  logic signed [19:0] receive_i;
  logic signed [19:0] receive_q;
  logic signed [19:0] reference_i;
  logic signed [19:0] reference_q;

  bf_rotator #(
    .CONJUGATE (1'b0)
  ) u_receive_rotator (
    .clk    (lane_clk),
    .in_i   (echo_word[18:0]),
    .in_q   (echo_word[37:19]),
    .cosine (receive_cosine),
    .sine   (receive_sine),
    .out_i  (receive_i),
    .out_q  (receive_q)
  );

  bf_rotator #(
    .CONJUGATE (1'b1)
  ) u_reference_rotator (
    .clk    (lane_clk),
    .in_i   (ref_word[18:0]),
    .in_q   (ref_word[37:19]),
    .cosine (transmit_cosine),
    .sine   (transmit_sine),
    .out_i  (reference_i),
    .out_q  (reference_q)
  );

  // slot valid of edges 0 to 5
  logic [5:0] stage_valid;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      stage_valid <= '0;
      product_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:0], slot_valid};
      product_valid <= stage_valid[5];
    end
  end

  // edge 3, parity of both words read
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      parity_error_pulse <= 1'b0;
    end else begin
      parity_error_pulse <= stage_valid[2] & ((^echo_word) | (^ref_word));
    end
  end

  // edge 6, transport register
  always_ff @(posedge lane_clk) begin
    product_rx_i <= receive_i;
    product_rx_q <= receive_q;
    product_ref_i <= reference_i;
    product_ref_q <= reference_q;
  end

  assign lane_busy = (|stage_valid) | product_valid | parity_error_pulse | echo_busy | ref_busy | delay_busy;

  // sequencing checks
  always_ff @(posedge clk) begin
    if (!rst && slot_valid) begin
      assert (int'(slot_group) < GROUPS)
        else $error("slot group %0d out of range", slot_group);
      assert (!echo_write_here && !ref_write_here)
        else $error("store write in a slot cycle");
    end
  end

  // sine and cosine of a slot meet its read data at the rotator input
  always_ff @(posedge clk) begin
    if (!rst && stage_valid[2]) begin
      assert ((receive_phase_tag == echo_tag) && (transmit_phase_tag == ref_tag))
        else $error("phase and read data out of step at the rotators");
    end
  end

endmodule
