`timescale 1ns/1ps

module voxel_out_tb;

  localparam realtime CLK_PERIOD = 0.68;
  localparam int BUFFER_DEPTH = 4;
  localparam int DEFAULT_CYCLES = 200000;
  localparam int REPORT_LIMIT = 10;
  localparam int STALL_LIMIT = 6;
  localparam int WARM_UP = 12;

  typedef enum int {RANDOM, FULL_TOGGLE, EMPTY_TOGGLE, FULL_RATE, HOLD} segment_kind_t;

  typedef struct {
    logic [63:0] data;
    logic        last;
    logic [8:0]  line;
    logic        clamped;
  } beat_t;

  logic clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic test_mode = 1'b0;
  logic rst;
  logic rst_early;

  logic [4:0]  shot_shift = '0;
  logic        voxel_valid = 1'b0;
  logic [31:0] voxel0_i = '0;
  logic [31:0] voxel0_q = '0;
  logic [31:0] voxel1_i = '0;
  logic [31:0] voxel1_q = '0;
  logic        voxel_last = 1'b0;
  logic [8:0]  voxel_line = '0;
  logic        voxel_ready;
  logic        out_tvalid;
  logic        out_tready = 1'b0;
  logic [63:0] out_tdata;
  logic        out_tlast;
  logic [8:0]  out_tuser;
  logic        voxel_empty;
  logic        line_sent_pulse;
  logic        sat_voxel_pulse;

  always #(CLK_PERIOD / 2) clk = ~clk;

  bf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_early (rst_early)
  );

  bf_voxel_out dut (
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

  // reference scaling: arithmetic shift, round half up on the last bit shifted out, saturate to 16 bits
  function automatic logic [15:0] scale(input logic [31:0] sample, input logic [4:0] shift, output logic clamped);
    longint value;
    longint rounded;
    value = longint'($signed(sample));
    rounded = value >>> shift;
    if (shift != 0) begin
      rounded += (value >>> (shift - 1)) & 1;
    end
    clamped = (rounded > 32767) || (rounded < -32768);
    if (rounded > 32767) begin
      return 16'h7fff;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  function automatic beat_t expected_beat();
    beat_t beat;
    logic [3:0] clamped;
    beat.data = {scale(voxel1_q, shot_shift, clamped[3]), scale(voxel1_i, shot_shift, clamped[2]),
                 scale(voxel0_q, shot_shift, clamped[1]), scale(voxel0_i, shot_shift, clamped[0])};
    beat.last = voxel_last;
    beat.line = voxel_line;
    beat.clamped = |clamped;
    return beat;
  endfunction

  // small values stay in range; the rest are wide enough to clamp at most shifts
  function automatic logic [31:0] random_sample();
    case ($urandom_range(3))
      0: return 32'($signed(17'($urandom)));
      1: return 32'($signed(20'($urandom)));
      default: return $urandom;
    endcase
  endfunction

  // checker state
  int cycle = 0;
  int errors = 0;
  beat_t queue[$];
  int beats_accepted = 0;
  int beats_sent = 0;
  int resets = 0;
  bit reset_seen = 1'b0;
  bit previous_stall = 1'b0;
  logic [63:0] previous_data;
  logic previous_last;
  logic [8:0] previous_line;
  bit expect_line_sent = 1'b0;
  bit clamp_stage = 1'b0;
  bit expect_saturation = 1'b0;
  int stalled_edges = 0;
  int refused_edges = 0;
  int unoffered_edges = 0;
  logic [3:1] pin_low_history = 'x;
  bit [3:1] history_checked = '0;
  int edges_since_reset = 0;

  // coverage
  segment_kind_t segment = RANDOM;
  int cover_full_toggle = 0;
  int cover_empty_toggle = 0;
  int cover_skid_line_end = 0;
  int cover_reset_mid_stream = 0;
  int cover_accept_after_reset = 0;
  int cover_clamped = 0;
  int cover_unclamped = 0;
  int cover_long_hold = 0;
  int cover_single_beat_lines = 0;
  int cover_full_rate_edges = 0;
  int held_edges = 0;
  bit toggling = 1'b0;
  bit beat_taken = 1'b1;

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("voxel_out_tb: error at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    bit accept;
    bit handshake;
    beat_t sent;
    cycle++;
    accept = voxel_valid && voxel_ready;
    handshake = out_tvalid && out_tready;
    if (accept) beat_taken = 1'b1;

    // synchronizer timing outside test mode
    if (!test_mode && history_checked == 3'b111) begin
      if (rst_early !== pin_low_history[2] || rst !== pin_low_history[3]) begin
        report($sformatf("reset outputs %b/%b, pin low 2 and 3 edges ago %b/%b", rst_early, rst,
                         pin_low_history[2], pin_low_history[3]));
      end
    end
    pin_low_history = {pin_low_history[2:1], !rst_n_pin};
    history_checked = test_mode ? '0 : {history_checked[2:1], 1'b1};

    if (reset_seen && !rst) begin
      if ($isunknown({out_tvalid, voxel_ready, voxel_empty, line_sent_pulse, sat_voxel_pulse})) begin
        report("unknown control output after reset");
      end
      if (out_tvalid && $isunknown({out_tdata, out_tlast, out_tuser})) begin
        report("unknown beat offered");
      end
    end

    // valid held and beat stable while not taken
    if (previous_stall) begin
      if (out_tvalid !== 1'b1) begin
        report("out_tvalid dropped before out_tready");
      end else if (out_tdata !== previous_data || out_tlast !== previous_last || out_tuser !== previous_line) begin
        report("beat changed while out_tready low");
      end
    end

    if (reset_seen && line_sent_pulse !== expect_line_sent) begin
      report($sformatf("line_sent_pulse %b, expected %b", line_sent_pulse, expect_line_sent));
    end
    if (reset_seen && sat_voxel_pulse !== expect_saturation) begin
      report($sformatf("sat_voxel_pulse %b, expected %b", sat_voxel_pulse, expect_saturation));
    end

    // the early reset clears out_tvalid an edge before the rest, so the flag is compared outside reset edges only
    if (reset_seen && !rst && voxel_empty !== (queue.size() == 0)) begin
      report($sformatf("voxel_empty %b with %0d beats in flight", voxel_empty, queue.size()));
    end

    if (rst) begin
      if (out_tvalid !== 1'b0 && !test_mode) begin
        report("out_tvalid high on a reset edge");
      end
      if (queue.size() > 0 && edges_since_reset > 0) begin
        cover_reset_mid_stream++;
      end
      if (edges_since_reset > 0) begin
        resets++;
      end
      queue.delete();
      reset_seen = 1'b1;
      edges_since_reset = 0;
      expect_line_sent = 1'b0;
      expect_saturation = 1'b0;
      clamp_stage = 1'b0;
      stalled_edges = 0;
      refused_edges = 0;
      unoffered_edges = 0;
    end else if (reset_seen) begin
      edges_since_reset++;
      if (handshake) begin
        if (queue.size() == 0) begin
          report("beat sent that was never accepted");
        end else begin
          sent = queue.pop_front();
          beats_sent++;
          if (out_tdata !== sent.data || out_tlast !== sent.last || out_tuser !== sent.line) begin
            report($sformatf("beat %0d: data %h last %b line %0d, expected %h %b %0d", beats_sent, out_tdata,
                             out_tlast, out_tuser, sent.data, sent.last, sent.line));
          end
        end
      end
      expect_line_sent = handshake && out_tlast;
      expect_saturation = clamp_stage;
      clamp_stage = 1'b0;
      if (accept) begin
        beat_t beat;
        beat = expected_beat();
        queue.push_back(beat);
        beats_accepted++;
        clamp_stage = beat.clamped;
        if (beat.clamped) cover_clamped++;
        else cover_unclamped++;
        if (edges_since_reset <= 2) cover_accept_after_reset++;
      end

      // progress: a beat in flight leaves, and the input is taken, within a few edges of out_tready high
      stalled_edges = (out_tready && !handshake && queue.size() > 0) ? stalled_edges + 1 : 0;
      refused_edges = (out_tready && !voxel_ready && edges_since_reset > 2) ? refused_edges + 1 : 0;
      unoffered_edges = (!out_tvalid && queue.size() > 0) ? unoffered_edges + 1 : 0;
      if (stalled_edges == STALL_LIMIT) begin
        report("out_tready high, beats in flight, nothing sent");
      end
      if (refused_edges == STALL_LIMIT) begin
        report("out_tready high, voxel_ready held low");
      end
      if (unoffered_edges == STALL_LIMIT) begin
        report("beats in flight, out_tvalid held low");
      end
    end

    // coverage
    if (toggling && segment == FULL_TOGGLE && dut.count == 3'(BUFFER_DEPTH)) cover_full_toggle++;
    if (toggling && segment == EMPTY_TOGGLE && dut.count == 3'd0 && !dut.skid_valid) cover_empty_toggle++;
    if (out_tvalid && !out_tready && out_tlast && dut.skid_valid) cover_skid_line_end++;
    held_edges = (out_tvalid && !out_tready) ? held_edges + 1 : 0;
    if (held_edges == 16) cover_long_hold++;

    previous_stall = out_tvalid && !out_tready && !rst && !rst_early;
    previous_data = out_tdata;
    previous_last = out_tlast;
    previous_line = out_tuser;
  end

  // stimulus
  int cycles = DEFAULT_CYCLES;
  int reset_cycles_left = 0;
  int line = 0;
  int beats_left_in_line = 1;
  bit toggle = 1'b0;

  task automatic next_beat();
    voxel0_i = random_sample();
    voxel0_q = random_sample();
    voxel1_i = random_sample();
    voxel1_q = random_sample();
    shot_shift = 5'($urandom);
    if (beats_left_in_line == 0) begin
      line = (line + 1) % 512;
      beats_left_in_line = ($urandom_range(3) == 0) ? 1 : $urandom_range(2, 9);
      if (beats_left_in_line == 1) cover_single_beat_lines++;
    end
    beats_left_in_line--;
    voxel_last = (beats_left_in_line == 0);
    voxel_line = 9'(line);
  endtask

  // one cycle of the current segment, driven after the falling edge
  task automatic drive(input int position, input int valid_percent, input int ready_percent);
    @(negedge clk);
    if (beat_taken) begin
      next_beat();
      beat_taken = 1'b0;
    end
    toggle = !toggle;
    toggling = 1'b0;
    case (segment)
      FULL_TOGGLE: begin
        voxel_valid = 1'b1;
        out_tready = (position < 8) ? 1'b0 : toggle;
        toggling = (position >= 8);
      end
      EMPTY_TOGGLE: begin
        voxel_valid = ($urandom_range(7) == 0);
        out_tready = toggle;
        toggling = 1'b1;
      end
      FULL_RATE: begin
        voxel_valid = 1'b1;
        out_tready = 1'b1;
      end
      HOLD: begin
        voxel_valid = 1'b1;
        out_tready = 1'b0;
      end
      default: begin
        voxel_valid = ($urandom_range(99) < valid_percent);
        out_tready = ($urandom_range(99) < ready_percent);
      end
    endcase
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      rst_n_pin = (reset_cycles_left == 0);
    end
  endtask

  task automatic run_segment(input segment_kind_t kind, input int length, input bit with_reset);
    int valid_percent;
    int ready_percent;
    int reset_at;
    if (kind == FULL_RATE) begin
      segment = RANDOM;
      while (reset_cycles_left > 0) drive(0, 50, 50);
      repeat (4) drive(0, 50, 50);
    end
    segment = kind;
    valid_percent = $urandom_range(20, 100);
    ready_percent = $urandom_range(10, 100);
    reset_at = with_reset ? $urandom_range(length - 1) : -1;
    for (int position = 0; position < length; position++) begin
      if (position == reset_at) begin
        reset_cycles_left = $urandom_range(1, 6);
        rst_n_pin = 1'b0;
      end
      drive(position, valid_percent, ready_percent);
      if (kind == FULL_RATE && position >= WARM_UP) begin
        @(posedge clk);
        if (voxel_valid && voxel_ready && out_tvalid && out_tready) begin
          cover_full_rate_edges++;
        end else if (!rst) begin
          report("full rate stream paused");
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // reset from power-up
    rst_n_pin = 1'b0;
    repeat (6) @(negedge clk);
    rst_n_pin = 1'b1;

    // the listed cases first, then random segments
    run_segment(FULL_RATE, 200, 1'b0);
    run_segment(HOLD, 40, 1'b0);
    run_segment(FULL_TOGGLE, 120, 1'b0);
    run_segment(EMPTY_TOGGLE, 120, 1'b0);
    run_segment(RANDOM, 200, 1'b1);
    while (cycle < cycles) begin
      segment_kind_t kind;
      kind = segment_kind_t'($urandom_range(4));
      kind = ($urandom_range(1) == 0) ? RANDOM : kind;
      run_segment(kind, $urandom_range(20, 300), kind != FULL_RATE && $urandom_range(3) == 0);
    end
    while (reset_cycles_left > 0) drive(0, 0, 100);

    // drain
    segment = RANDOM;
    repeat (30) drive(0, 0, 100);
    if (queue.size() != 0 || !voxel_empty) begin
      report($sformatf("%0d beats left after the drain", queue.size()));
    end

    // test mode: both reset outputs follow the pin at once
    voxel_valid = 1'b0;
    test_mode = 1'b1;
    for (int step = 0; step < 16; step++) begin
      @(negedge clk);
      rst_n_pin = $urandom_range(1);
      #(CLK_PERIOD / 8);
      if (rst !== !rst_n_pin || rst_early !== !rst_n_pin) begin
        report("test mode: reset outputs do not follow the pin");
      end
    end
    @(negedge clk);
    rst_n_pin = 1'b0;
    test_mode = 1'b0;
    repeat (6) @(negedge clk);
    rst_n_pin = 1'b1;
    repeat (6) @(negedge clk);

    $display("voxel_out_tb: cycles %0d beats %0d sent %0d resets %0d errors %0d", cycle, beats_accepted,
             beats_sent, resets, errors);
    $display("voxel_out_tb: cover full_toggle %0d empty_toggle %0d skid_line_end %0d long_hold %0d",
             cover_full_toggle, cover_empty_toggle, cover_skid_line_end, cover_long_hold);
    $display("voxel_out_tb: cover reset_mid_stream %0d accept_after_reset %0d single_beat_lines %0d",
             cover_reset_mid_stream, cover_accept_after_reset, cover_single_beat_lines);
    $display("voxel_out_tb: cover clamped %0d unclamped %0d full_rate_edges %0d", cover_clamped, cover_unclamped,
             cover_full_rate_edges);
    if (cover_full_toggle == 0 || cover_empty_toggle == 0 || cover_skid_line_end == 0 || cover_long_hold == 0
        || cover_reset_mid_stream == 0 || cover_accept_after_reset == 0 || cover_single_beat_lines == 0
        || cover_clamped == 0 || cover_unclamped == 0 || cover_full_rate_edges == 0) begin
      report("a listed case was never reached");
    end
    if (errors == 0) begin
      $display("voxel_out_tb: PASS");
    end else begin
      $display("voxel_out_tb: FAIL %0d errors", errors);
      $fatal(1, "voxel_out_tb: failed");
    end
    $finish;
  end

endmodule
