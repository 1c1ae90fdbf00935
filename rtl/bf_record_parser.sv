module bf_record_parser
  import bf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_last,
  input  logic [10:0] head_user,
  output logic        head_take,
  input  logic        buffer_empty,
  input  logic [9:0]  cfg_k0,
  input  logic [4:0]  cfg_shift,
  input  logic [8:0]  cfg_first,
  input  logic [8:0]  cfg_last,
  output logic [9:0]  shot_k0,
  output logic [4:0]  shot_shift,
  output logic [8:0]  shot_first,
  output logic [8:0]  shot_last,
  input  logic        fft_load_ready,
  input  logic        fft_idle,
  output logic        fft_load_valid,
  output logic [63:0] fft_load_data,
  output logic [4:0]  fft_load_channel,
  output logic        fft_load_end,
  output logic        fft_load_good,
  input  logic        fft_echo_done,
  input  logic [4:0]  fft_echo_channel,
  output logic        ref_write_valid,
  output logic [4:0]  ref_write_element,
  output logic [8:0]  ref_write_bin,
  output logic [38:0] ref_write_data,
  output logic        delay_beat_valid,
  output logic [3:0]  delay_beat_index,
  output logic [63:0] delay_beat_data,
  output logic        delay_commit,
  output logic [8:0]  delay_direction,
  output logic        delays_valid,
  output logic        shot_open,
  output logic        shot_complete,
  output logic        parser_idle,
  output logic        lost_shot_pulse,
  input  logic        hold_input,
  input  logic        form_idle,
  input  logic        form_done,
  input  logic        bist_done_pulse
);

  localparam logic [1:0] KIND_ECHO = 2'd0;
  localparam logic [1:0] KIND_REFERENCE = 2'd1;
  localparam logic [1:0] KIND_DELAY = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  localparam logic [1:0] MODE_DISCARD = 2'd0;
  localparam logic [1:0] MODE_LOAD = 2'd1;
  localparam logic [1:0] MODE_REFERENCE = 2'd2;
  localparam logic [1:0] MODE_DELAY = 2'd3;

  // a BIST grant is decided on a parser_idle that is a few cycles old, so a record that arrives at an
  // idle input waits this long before its first beat is taken, by which time a granted BIST holds it
  localparam logic [2:0] START_GUARD = 3'd7;

  logic        in_record;
  logic [1:0]  record_mode;
  logic [8:0]  record_index;
  logic [9:0]  beat;
  logic [2:0]  guard;

  logic        shot_bad;
  logic [31:0] echo_received;
  logic [31:0] echo_stored;
  logic [31:0] ref_stored;
  logic [9:0]  delay_load_count;

  logic [1:0]  head_kind;
  logic [8:0]  head_index;
  logic        index_high;
  logic        echo_repeat;
  logic        reference_repeat;
  logic        shot_accepting;
  logic        echo_loadable;
  logic        reference_writable;
  logic        marker_hold;
  logic        first_allowed;
  logic        first;
  logic [1:0]  first_mode;
  logic [1:0]  mode;
  logic [9:0]  beat_number;
  logic        at_limit;
  logic        checked;
  logic        length_error;
  logic        good_end;
  logic        spectrum_kind;
  logic        first_repeat;
  logic        index_error;
  logic        marker_accept;
  logic        bad_event;
  logic        delay_good;
  logic        delay_bad;
  logic        load_end;
  logic        commit_pending;
  logic        completion_event;

  logic        shot_open_next;
  logic        shot_bad_next;
  logic [31:0] echo_received_next;
  logic [31:0] echo_stored_next;
  logic [31:0] ref_stored_next;
  logic [31:0] echo_done_mask;
  logic [31:0] echo_take_mask;
  logic [31:0] reference_done_mask;

  // first beat decode
  assign head_kind = head_user[10:9];
  assign head_index = head_user[8:0];
  assign index_high = |head_index[8:5];
  assign echo_repeat = echo_received[head_index[4:0]];
  assign reference_repeat = ref_stored[head_index[4:0]];
  assign shot_accepting = shot_open & ~shot_bad;
  assign echo_loadable = shot_accepting & ~index_high & ~echo_repeat;
  assign reference_writable = shot_accepting & ~index_high & ~reference_repeat;

  always_comb begin
    case (head_kind)
      KIND_ECHO: first_mode = echo_loadable ? MODE_LOAD : MODE_DISCARD;
      KIND_REFERENCE: first_mode = reference_writable ? MODE_REFERENCE : MODE_DISCARD;
      KIND_DELAY: first_mode = MODE_DELAY;
      default: first_mode = MODE_DISCARD;
    endcase
  end

  // shot_complete follows the flags one cycle late, so a marker also waits while a last echo_done or
  // reference record can still complete the shot
  assign marker_hold = ~fft_idle | fft_echo_done | completion_event | (shot_complete & delays_valid) | ~form_idle;

  // skip the cycle after a load end so that fft_load_ready has seen that end
  assign first_allowed = (guard == 3'd0)
                       & ~((head_kind == KIND_MARKER) & marker_hold)
                       & ~((head_kind == KIND_ECHO) & echo_loadable & (~fft_load_ready | fft_load_end));

  assign head_take = head_valid & ~hold_input & (in_record | first_allowed);

  // beat classification
  assign first = ~in_record;
  assign mode = first ? first_mode : record_mode;
  assign beat_number = first ? 10'd0 : beat;
  assign at_limit = (mode == MODE_DELAY) ? (beat_number[3:0] == 4'd15) : (beat_number[8:0] == 9'd511);
  assign checked = mode != MODE_DISCARD;
  assign length_error = checked & (head_last ^ at_limit);
  assign good_end = checked & head_last & at_limit;
  assign spectrum_kind = (head_kind == KIND_ECHO) | (head_kind == KIND_REFERENCE);
  assign first_repeat = (head_kind == KIND_ECHO) ? echo_repeat : reference_repeat;
  assign index_error = first & spectrum_kind & shot_accepting & (index_high | first_repeat);
  assign marker_accept = head_take & first & (head_kind == KIND_MARKER) & head_last;
  assign bad_event = head_take & (index_error | (length_error & ((mode == MODE_LOAD) | (mode == MODE_REFERENCE))));
  assign delay_good = head_take & (mode == MODE_DELAY) & good_end;
  assign delay_bad = head_take & (mode == MODE_DELAY) & length_error;
  assign load_end = head_last | at_limit;

  // record framing
  always_ff @(posedge clk) begin
    if (rst) begin
      in_record <= 1'b0;
      record_mode <= MODE_DISCARD;
    end else if (head_take) begin
      in_record <= ~head_last;
      record_mode <= at_limit ? MODE_DISCARD : mode;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      beat <= beat_number + 10'd1;
      if (first) begin
        record_index <= head_index;
      end
    end
  end

  // start guard
  always_ff @(posedge clk) begin
    if (rst) begin
      guard <= START_GUARD;
    end else if (parser_idle) begin
      guard <= START_GUARD;
    end else if (guard != 3'd0) begin
      guard <= guard - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parser_idle <= 1'b1;
    end else begin
      parser_idle <= ~in_record & buffer_empty;
    end
  end

  // forward transform load
  always_ff @(posedge clk) begin
    if (rst) begin
      fft_load_valid <= 1'b0;
      fft_load_end <= 1'b0;
      fft_load_good <= 1'b0;
    end else begin
      fft_load_valid <= head_take & (mode == MODE_LOAD);
      fft_load_end <= head_take & (mode == MODE_LOAD) & load_end;
      fft_load_good <= head_take & (mode == MODE_LOAD) & good_end;
    end
  end

  always_ff @(posedge clk) begin
    fft_load_data <= head_data;
    fft_load_channel <= first ? head_index[4:0] : record_index[4:0];
  end

  // reference store writes
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_write_valid <= 1'b0;
    end else begin
      ref_write_valid <= head_take & (mode == MODE_REFERENCE);
    end
  end

  always_ff @(posedge clk) begin
    ref_write_element <= first ? head_index[4:0] : record_index[4:0];
    ref_write_bin <= beat_number[8:0];
    ref_write_data <= {^{head_data[50:32], head_data[18:0]}, head_data[50:32], head_data[18:0]};
  end

  // delay beats and commit
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_beat_valid <= 1'b0;
      commit_pending <= 1'b0;
      delay_commit <= 1'b0;
    end else begin
      delay_beat_valid <= head_take & (mode == MODE_DELAY);
      commit_pending <= delay_good;
      delay_commit <= commit_pending;
    end
  end

  always_ff @(posedge clk) begin
    delay_beat_index <= beat_number[3:0];
    delay_beat_data <= head_data;
    if (delay_good) begin
      delay_direction <= record_index;
    end
  end

  // delay load count
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_load_count <= 10'd0;
      delays_valid <= 1'b0;
    end else if (bist_done_pulse | delay_bad) begin
      delay_load_count <= 10'd0;
      delays_valid <= 1'b0;
    end else if (delay_good & ~delays_valid & (record_index == delay_load_count[8:0])) begin
      delay_load_count <= delay_load_count + 10'd1;
      delays_valid <= delay_load_count == 10'd511;
    end
  end

  // shot state
  assign echo_done_mask = fft_echo_done ? (32'd1 << fft_echo_channel) : 32'd0;
  assign echo_take_mask = (head_take & first & (mode == MODE_LOAD)) ? (32'd1 << head_index[4:0]) : 32'd0;
  assign reference_done_mask = (head_take & (mode == MODE_REFERENCE) & good_end) ? (32'd1 << record_index[4:0]) : 32'd0;

  always_comb begin
    shot_open_next = shot_open;
    shot_bad_next = shot_bad;
    echo_received_next = echo_received | echo_take_mask;
    echo_stored_next = echo_stored | echo_done_mask;
    ref_stored_next = ref_stored | reference_done_mask;
    if (bad_event) begin
      shot_bad_next = 1'b1;
    end
    if (form_done) begin
      shot_open_next = 1'b0;
    end
    if (marker_accept) begin
      shot_open_next = 1'b1;
      shot_bad_next = 1'b0;
      echo_received_next = 32'd0;
      echo_stored_next = 32'd0;
      ref_stored_next = 32'd0;
    end
    if (bist_done_pulse) begin
      shot_bad_next = shot_bad | shot_open;
      echo_received_next = 32'd0;
      echo_stored_next = 32'd0;
      ref_stored_next = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shot_open <= 1'b0;
      shot_bad <= 1'b0;
      echo_received <= 32'd0;
      echo_stored <= 32'd0;
      ref_stored <= 32'd0;
      shot_complete <= 1'b0;
      completion_event <= 1'b0;
      lost_shot_pulse <= 1'b0;
    end else begin
      shot_open <= shot_open_next;
      shot_bad <= shot_bad_next;
      echo_received <= echo_received_next;
      echo_stored <= echo_stored_next;
      ref_stored <= ref_stored_next;
      shot_complete <= shot_open & ~shot_bad & (&echo_stored) & (&ref_stored);
      completion_event <= fft_echo_done | (reference_done_mask != 32'd0);
      lost_shot_pulse <= shot_accepting & (bad_event | marker_accept | bist_done_pulse);
    end
  end

  // shot configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      shot_k0 <= 10'd0;
      shot_shift <= 5'd0;
      shot_first <= 9'd0;
      shot_last <= 9'd511;
    end else if (marker_accept) begin
      shot_k0 <= cfg_k0;
      shot_shift <= cfg_shift;
      shot_first <= cfg_first;
      shot_last <= cfg_last;
    end
  end

endmodule
