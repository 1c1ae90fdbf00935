module iwate_bf
  import bf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_tvalid,
  output logic        in_tready,
  input  logic [63:0] in_tdata,
  input  logic        in_tlast,
  input  logic [10:0] in_tuser,

  output logic        out_tvalid,
  input  logic        out_tready,
  output logic [63:0] out_tdata,
  output logic        out_tlast,
  output logic [8:0]  out_tuser,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // resets
  logic rst;
  logic rst_early;
  logic reg_rst;

  bf_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_early (rst_early)
  );

  bf_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst),
    .rst_early ()
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // configuration and commands
  logic [9:0] cfg_k0;
  logic [4:0] cfg_shift;
  logic [8:0] cfg_first;
  logic [8:0] cfg_last;
  logic       run_command;
  logic       bist_start;
  logic       clear_command;

  // shot state
  logic [9:0] shot_k0;
  logic [4:0] shot_shift;
  logic [8:0] shot_first;
  logic [8:0] shot_last;
  logic       delays_valid;
  logic       shot_open;
  logic       shot_complete;
  logic       parser_idle;
  logic       lost_shot_pulse;

  // forward FFT load and echo writes
  logic        fft_load_ready;
  logic        fft_idle;
  logic        fft_load_valid;
  logic [63:0] fft_load_data;
  logic [4:0]  fft_load_channel;
  logic        fft_load_end;
  logic        fft_load_good;
  logic        fft_echo_done;
  logic [4:0]  fft_echo_channel;
  logic        echo_write_valid;
  logic [4:0]  echo_write_channel;
  logic [8:0]  echo_write_bin;
  logic [38:0] echo_write_data;
  logic        sat_fft_pulse;

  // reference and delay writes
  logic        ref_write_valid;
  logic [4:0]  ref_write_element;
  logic [8:0]  ref_write_bin;
  logic [38:0] ref_write_data;
  logic        delay_beat_valid;
  logic [3:0]  delay_beat_index;
  logic [63:0] delay_beat_data;
  logic        delay_commit;
  logic [8:0]  delay_direction;

  // sequencer
  logic                run_pending;
  logic                form_busy;
  logic                form_done;
  logic                form_idle;
  logic                hold_input;
  logic                bist_allowed;
  logic                delay_read;
  logic [8:0]          delay_read_direction;
  logic                slot_valid;
  logic                slot_line_start;
  logic [8:0]          slot_bin;
  logic [3:0]          slot_group;
  logic                tree_valid;
  logic                tree_first_group;
  logic                tree_last_group;
  logic [TAG_BITS-1:0] tree_tag;

  // lanes
  logic [LANES-1:0]         lane_product_valid;
  logic [LANES*20-1:0]      product_rx_i;
  logic [LANES*20-1:0]      product_rx_q;
  logic [LANES*20-1:0]      product_ref_i;
  logic [LANES*20-1:0]      product_ref_q;
  logic [LANES-1:0]         lane_parity_error;
  logic [7:0]               bist_fail_echo;
  logic [7:0]               bist_fail_ref;
  logic [7:0]               bist_fail_delay;

  // beams, matching, inverse FFT, voxels
  logic                beam_rx_valid;
  logic [24:0]         beam_rx_i;
  logic [24:0]         beam_rx_q;
  logic [TAG_BITS-1:0] beam_rx_tag;
  logic                beam_ref_valid;
  logic [24:0]         beam_ref_i;
  logic [24:0]         beam_ref_q;
  logic [TAG_BITS-1:0] beam_ref_tag;
  logic                match_valid;
  logic [31:0]         match_i;
  logic [31:0]         match_q;
  logic [TAG_BITS-1:0] match_tag;
  logic                sat_match_pulse;
  logic [1:0]          buffer_free;
  logic                ifft_empty;
  logic                voxel_valid;
  logic [31:0]         voxel0_i;
  logic [31:0]         voxel0_q;
  logic [31:0]         voxel1_i;
  logic [31:0]         voxel1_q;
  logic                voxel_last;
  logic [8:0]          voxel_line;
  logic                voxel_ready;
  logic                sat_ifft_pulse;
  logic                voxel_empty;
  logic                line_sent_pulse;
  logic                sat_voxel_pulse;

  // memory test
  logic [BIST_BUS_BITS-1:0] bist_bus;
  logic [BIST_MACROS-1:0]   bist_fail_in;
  logic [7:0]               bist_fail_fft;
  logic [7:0]               bist_fail_ifft;
  logic                     bist_running;
  logic                     bist_done_pulse;
  logic [BIST_MACROS-1:0]   bist_result;
  logic                     bist_done;
  logic [16:0]              bist_cycles;

  // counters and status
  logic [15:0]            lost_shots;
  logic [15:0]            parity_errors;
  logic [15:0]            sat_fft;
  logic [15:0]            sat_match;
  logic [15:0]            sat_ifft;
  logic [15:0]            sat_voxel;
  logic [15:0]            lines_done;
  logic [STATUS_BITS-1:0] core_status;

  // register domain
  logic [32:0]            config_word;
  logic                   config_written;
  logic                   config_pending;
  logic                   command_valid;
  logic [2:0]             command_bits;
  logic                   command_accept;
  logic                   command_done;
  logic                   command_refused;
  logic                   core_ready;
  logic [STATUS_BITS-1:0] status_word;

  // input stream
  bf_stream_in u_stream_in (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .in_tvalid         (in_tvalid),
    .in_tready         (in_tready),
    .in_tdata          (in_tdata),
    .in_tlast          (in_tlast),
    .in_tuser          (in_tuser),
    .cfg_k0            (cfg_k0),
    .cfg_shift         (cfg_shift),
    .cfg_first         (cfg_first),
    .cfg_last          (cfg_last),
    .shot_k0           (shot_k0),
    .shot_shift        (shot_shift),
    .shot_first        (shot_first),
    .shot_last         (shot_last),
    .fft_load_ready    (fft_load_ready),
    .fft_idle          (fft_idle),
    .fft_load_valid    (fft_load_valid),
    .fft_load_data     (fft_load_data),
    .fft_load_channel  (fft_load_channel),
    .fft_load_end      (fft_load_end),
    .fft_load_good     (fft_load_good),
    .fft_echo_done     (fft_echo_done),
    .fft_echo_channel  (fft_echo_channel),
    .ref_write_valid   (ref_write_valid),
    .ref_write_element (ref_write_element),
    .ref_write_bin     (ref_write_bin),
    .ref_write_data    (ref_write_data),
    .delay_beat_valid  (delay_beat_valid),
    .delay_beat_index  (delay_beat_index),
    .delay_beat_data   (delay_beat_data),
    .delay_commit      (delay_commit),
    .delay_direction   (delay_direction),
    .delays_valid      (delays_valid),
    .shot_open         (shot_open),
    .shot_complete     (shot_complete),
    .parser_idle       (parser_idle),
    .lost_shot_pulse   (lost_shot_pulse),
    .hold_input        (hold_input),
    .form_idle         (form_idle),
    .form_done         (form_done),
    .bist_done_pulse   (bist_done_pulse)
  );

  // forward FFT
  bf_fft u_fft (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .bist_bus           (bist_bus),
    .bist_fail          (bist_fail_fft),
    .shot_k0            (shot_k0),
    .fft_load_ready     (fft_load_ready),
    .fft_idle           (fft_idle),
    .fft_load_valid     (fft_load_valid),
    .fft_load_data      (fft_load_data),
    .fft_load_channel   (fft_load_channel),
    .fft_load_end       (fft_load_end),
    .fft_load_good      (fft_load_good),
    .fft_echo_done      (fft_echo_done),
    .fft_echo_channel   (fft_echo_channel),
    .echo_write_valid   (echo_write_valid),
    .echo_write_channel (echo_write_channel),
    .echo_write_bin     (echo_write_bin),
    .echo_write_data    (echo_write_data),
    .sat_fft_pulse      (sat_fft_pulse)
  );

  // channel lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [MACROS_PER_LANE-1:0] lane_fail_echo;
    logic [MACROS_PER_LANE-1:0] lane_fail_ref;
    logic [MACROS_PER_LANE-1:0] lane_fail_delay;

    bf_lane #(.LANE(lane)) u_lane (
      .clk                  (clk),
      .rst                  (rst),
      .scan_en              (scan_en),
      .bist_bus             (bist_bus),
      .bist_fail_echo       (lane_fail_echo),
      .bist_fail_ref        (lane_fail_ref),
      .bist_fail_delay      (lane_fail_delay),
      .echo_write_valid     (echo_write_valid),
      .echo_write_channel   (echo_write_channel),
      .echo_write_bin       (echo_write_bin),
      .echo_write_data      (echo_write_data),
      .ref_write_valid      (ref_write_valid),
      .ref_write_element    (ref_write_element),
      .ref_write_bin        (ref_write_bin),
      .ref_write_data       (ref_write_data),
      .delay_beat_valid     (delay_beat_valid),
      .delay_beat_index     (delay_beat_index),
      .delay_beat_data      (delay_beat_data),
      .delay_commit         (delay_commit),
      .delay_direction      (delay_direction),
      .shot_k0              (shot_k0),
      .delay_read           (delay_read),
      .delay_read_direction (delay_read_direction),
      .slot_valid           (slot_valid),
      .slot_line_start      (slot_line_start),
      .slot_bin             (slot_bin),
      .slot_group           (slot_group),
      .product_valid        (lane_product_valid[lane]),
      .product_rx_i         (product_rx_i[20*lane +: 20]),
      .product_rx_q         (product_rx_q[20*lane +: 20]),
      .product_ref_i        (product_ref_i[20*lane +: 20]),
      .product_ref_q        (product_ref_q[20*lane +: 20]),
      .parity_error_pulse   (lane_parity_error[lane])
    );

    // macro j of a lane is echo and ref number lane + LANES*j, delay number MACROS_PER_LANE*lane + j
    for (genvar index = 0; index < MACROS_PER_LANE; index++) begin : g_fail
      assign bist_fail_echo[lane + LANES*index] = lane_fail_echo[index];
      assign bist_fail_ref[lane + LANES*index] = lane_fail_ref[index];
      assign bist_fail_delay[MACROS_PER_LANE*lane + index] = lane_fail_delay[index];
    end
  end

  // beam sums
  bf_tree u_rx_tree (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (tree_valid),
    .in_first_group (tree_first_group),
    .in_last_group  (tree_last_group),
    .in_tag         (tree_tag),
    .in_i           (product_rx_i),
    .in_q           (product_rx_q),
    .beam_valid     (beam_rx_valid),
    .beam_i         (beam_rx_i),
    .beam_q         (beam_rx_q),
    .beam_tag       (beam_rx_tag)
  );

  bf_tree u_ref_tree (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (tree_valid),
    .in_first_group (tree_first_group),
    .in_last_group  (tree_last_group),
    .in_tag         (tree_tag),
    .in_i           (product_ref_i),
    .in_q           (product_ref_q),
    .beam_valid     (beam_ref_valid),
    .beam_i         (beam_ref_i),
    .beam_q         (beam_ref_q),
    .beam_tag       (beam_ref_tag)
  );

  // matching
  bf_match u_match (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .beam_valid      (beam_rx_valid),
    .rx_i            (beam_rx_i),
    .rx_q            (beam_rx_q),
    .ref_i           (beam_ref_i),
    .ref_q           (beam_ref_q),
    .beam_tag        (beam_rx_tag),
    .match_valid     (match_valid),
    .match_i         (match_i),
    .match_q         (match_q),
    .match_tag       (match_tag),
    .sat_match_pulse (sat_match_pulse)
  );

  // inverse FFT
  bf_ifft u_ifft (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail_ifft),
    .match_valid    (match_valid),
    .match_i        (match_i),
    .match_q        (match_q),
    .match_tag      (match_tag),
    .buffer_free    (buffer_free),
    .ifft_empty     (ifft_empty),
    .voxel_valid    (voxel_valid),
    .voxel0_i       (voxel0_i),
    .voxel0_q       (voxel0_q),
    .voxel1_i       (voxel1_i),
    .voxel1_q       (voxel1_q),
    .voxel_last     (voxel_last),
    .voxel_line     (voxel_line),
    .voxel_ready    (voxel_ready),
    .sat_ifft_pulse (sat_ifft_pulse)
  );

  // voxel stream
  bf_voxel_out u_voxel_out (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .shot_shift      (shot_shift),
    .voxel_valid     (voxel_valid),
    .voxel0_i        (voxel0_i),
    .voxel0_q        (voxel0_q),
    .voxel1_i        (voxel1_i),
    .voxel1_q        (voxel1_q),
    .voxel_last      (voxel_last),
    .voxel_line      (voxel_line),
    .voxel_ready     (voxel_ready),
    .out_tvalid      (out_tvalid),
    .out_tready      (out_tready),
    .out_tdata       (out_tdata),
    .out_tlast       (out_tlast),
    .out_tuser       (out_tuser),
    .voxel_empty     (voxel_empty),
    .line_sent_pulse (line_sent_pulse),
    .sat_voxel_pulse (sat_voxel_pulse)
  );

  // shot and line sequencing
  bf_seq u_seq (
    .clk                  (clk),
    .rst                  (rst),
    .run_command          (run_command),
    .shot_complete        (shot_complete),
    .delays_valid         (delays_valid),
    .shot_first           (shot_first),
    .shot_last            (shot_last),
    .bist_running         (bist_running),
    .fft_idle             (fft_idle),
    .parser_idle          (parser_idle),
    .buffer_free          (buffer_free),
    .ifft_empty           (ifft_empty),
    .voxel_empty          (voxel_empty),
    .line_sent_pulse      (line_sent_pulse),
    .run_pending          (run_pending),
    .form_busy            (form_busy),
    .form_done            (form_done),
    .form_idle            (form_idle),
    .hold_input           (hold_input),
    .bist_allowed         (bist_allowed),
    .delay_read           (delay_read),
    .delay_read_direction (delay_read_direction),
    .slot_valid           (slot_valid),
    .slot_line_start      (slot_line_start),
    .slot_bin             (slot_bin),
    .slot_group           (slot_group),
    .tree_valid           (tree_valid),
    .tree_first_group     (tree_first_group),
    .tree_last_group      (tree_last_group),
    .tree_tag             (tree_tag)
  );

  // memory test
  assign bist_fail_in = {bist_fail_ifft, bist_fail_fft, bist_fail_delay, bist_fail_ref, bist_fail_echo};

  bf_mbist u_mbist (
    .clk             (clk),
    .rst             (rst),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .bist_done_pulse (bist_done_pulse),
    .bist_bus        (bist_bus),
    .bist_fail_in    (bist_fail_in),
    .bist_result     (bist_result),
    .bist_done       (bist_done),
    .bist_cycles     (bist_cycles)
  );

  // event counters
  bf_counters u_counters (
    .clk                (clk),
    .rst                (rst),
    .clear_command      (clear_command),
    .lost_shot_pulse    (lost_shot_pulse),
    .parity_error_pulse (|lane_parity_error),
    .sat_fft_pulse      (sat_fft_pulse),
    .sat_match_pulse    (sat_match_pulse),
    .sat_ifft_pulse     (sat_ifft_pulse),
    .sat_voxel_pulse    (sat_voxel_pulse),
    .line_sent_pulse    (line_sent_pulse),
    .lost_shots         (lost_shots),
    .parity_errors      (parity_errors),
    .sat_fft            (sat_fft),
    .sat_match          (sat_match),
    .sat_ifft           (sat_ifft),
    .sat_voxel          (sat_voxel),
    .lines_done         (lines_done)
  );

  // status word
  assign core_status[STATUS_RUN_PENDING] = run_pending;
  assign core_status[STATUS_FORM_BUSY] = form_busy;
  assign core_status[STATUS_BIST_BUSY] = bist_running;
  assign core_status[STATUS_BIST_DONE] = bist_done;
  assign core_status[STATUS_DELAYS_VALID] = delays_valid;
  assign core_status[STATUS_SHOT_OPEN] = shot_open;
  assign core_status[STATUS_SHOT_COMPLETE] = shot_complete;
  assign core_status[STATUS_LOST_SHOTS +: 16] = lost_shots;
  assign core_status[STATUS_PARITY_ERRORS +: 16] = parity_errors;
  assign core_status[STATUS_SAT_FFT +: 16] = sat_fft;
  assign core_status[STATUS_SAT_MATCH +: 16] = sat_match;
  assign core_status[STATUS_SAT_IFFT +: 16] = sat_ifft;
  assign core_status[STATUS_SAT_VOXEL +: 16] = sat_voxel;
  assign core_status[STATUS_LINES_DONE +: 16] = lines_done;
  assign core_status[STATUS_BIST_RESULT +: BIST_MACROS] = bist_result;
  assign core_status[STATUS_BIST_CYCLES +: 17] = bist_cycles;

  // register port and crossings
  bf_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .config_word     (config_word),
    .config_written  (config_written),
    .config_pending  (config_pending),
    .command_valid   (command_valid),
    .command_bits    (command_bits),
    .command_accept  (command_accept),
    .command_done    (command_done),
    .command_refused (command_refused),
    .core_ready      (core_ready),
    .status_word     (status_word)
  );

  bf_reg_sync u_reg_sync (
    .clk             (clk),
    .rst             (rst),
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .config_word     (config_word),
    .config_written  (config_written),
    .config_pending  (config_pending),
    .command_valid   (command_valid),
    .command_bits    (command_bits),
    .command_accept  (command_accept),
    .command_done    (command_done),
    .command_refused (command_refused),
    .core_ready      (core_ready),
    .status_word     (status_word),
    .cfg_k0          (cfg_k0),
    .cfg_shift       (cfg_shift),
    .cfg_first       (cfg_first),
    .cfg_last        (cfg_last),
    .run_command     (run_command),
    .bist_start      (bist_start),
    .clear_command   (clear_command),
    .bist_allowed    (bist_allowed),
    .bist_running    (bist_running),
    .core_status     (core_status)
  );

  // pipeline alignment between lanes and the tree tag path
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (lane_product_valid == {LANES{tree_valid}})
        else $error("lane products and tree tags are out of step");
      assert (beam_ref_valid == beam_rx_valid && (!beam_rx_valid || beam_ref_tag == beam_rx_tag))
        else $error("receive and reference beams are out of step");
    end
  end

endmodule
