module bf_seq
  import bf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                run_command,
  input  logic                shot_complete,
  input  logic                delays_valid,
  input  logic [8:0]          shot_first,
  input  logic [8:0]          shot_last,
  input  logic                bist_running,
  input  logic                fft_idle,
  input  logic                parser_idle,
  input  logic [1:0]          buffer_free,
  input  logic                ifft_empty,
  input  logic                voxel_empty,
  input  logic                line_sent_pulse,
  output logic                run_pending,
  output logic                form_busy,
  output logic                form_done,
  output logic                form_idle,
  output logic                hold_input,
  output logic                bist_allowed,
  output logic                delay_read,
  output logic [8:0]          delay_read_direction,
  output logic                slot_valid,
  output logic                slot_line_start,
  output logic [8:0]          slot_bin,
  output logic [3:0]          slot_group,
  output logic                tree_valid,
  output logic                tree_first_group,
  output logic                tree_last_group,
  output logic [TAG_BITS-1:0] tree_tag
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_FIRST_READ = 3'd1;
  localparam logic [2:0] PHASE_READ_WAIT = 3'd2;
  localparam logic [2:0] PHASE_SLOTS = 3'd3;
  localparam logic [2:0] PHASE_DRAIN = 3'd4;

  // the first delay read waits four cycles after the start so that a delay record committed in the
  // start cycle has reached the delay store
  localparam logic [3:0] FIRST_READ_WAIT = 4'd3;
  localparam logic [3:0] READ_TO_SLOT = 4'd7;
  localparam logic [3:0] LINE_START_TO_READ = 4'd7;

  logic                  start_condition;
  logic [3:0]            start_history;
  logic                  form_start;
  logic                  form_finish;
  logic                  form_busy_next;

  logic [8:0]            line_end;
  logic                  last_line;
  logic [8:0]            line_following;
  logic [3:0]            lines_outstanding;

  logic [2:0]            phase;
  logic [3:0]            wait_count;
  logic [8:0]            line;
  logic                  buffer;
  logic                  line_open;
  logic [8:0]            bin;
  logic [GROUP_BITS-1:0] group;
  logic                  read_armed;
  logic [3:0]            read_count;

  logic                  slot_fire;
  logic                  group_last;
  logic                  bin_last;
  logic                  line_done;
  logic                  first_read;
  logic                  next_read;

  logic                  slot_first_group;
  logic                  slot_last_group;
  logic [TAG_BITS-1:0]   slot_tag;
  logic [SLOT_TO_TREE_INPUT-1:0] valid_pipe;
  logic [SLOT_TO_TREE_INPUT-1:0] first_pipe;
  logic [SLOT_TO_TREE_INPUT-1:0] last_pipe;
  logic [TAG_BITS-1:0]   tag_pipe [SLOT_TO_TREE_INPUT];

  // run request and start
  // the start needs its condition in the last four cycles and a BIST is granted only on a bist_allowed
  // that already excluded the condition, so the two never overlap
  assign start_condition = run_pending & shot_complete & delays_valid & ~bist_running & ~form_busy;
  assign form_start = (&start_history) & ~form_busy;
  assign form_finish = (phase == PHASE_DRAIN) & line_sent_pulse & (lines_outstanding == 4'd1);
  assign form_busy_next = form_start | (form_busy & ~form_finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      run_pending <= 1'b0;
      start_history <= 4'd0;
      form_busy <= 1'b0;
      form_done <= 1'b0;
    end else begin
      run_pending <= run_command | (run_pending & ~form_start);
      start_history <= {start_history[2:0], start_condition};
      form_busy <= form_busy_next;
      form_done <= form_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      form_idle <= 1'b1;
      hold_input <= 1'b0;
      bist_allowed <= 1'b0;
    end else begin
      form_idle <= ~form_busy_next & ifft_empty & voxel_empty;
      hold_input <= form_busy_next | bist_running;
      bist_allowed <= parser_idle & ~form_busy_next & ~start_condition & fft_idle & ifft_empty & voxel_empty;
    end
  end

  // line range of the shot
  // the last line flag and the following line are a cycle behind line, which changes only once a line
  always_ff @(posedge clk) begin
    line_end <= (shot_last < shot_first) ? shot_first : shot_last;
    last_line <= line == line_end;
    line_following <= line + 9'd1;
  end

  // lines started and not yet sent
  always_ff @(posedge clk) begin
    if (rst) begin
      lines_outstanding <= 4'd0;
    end else begin
      lines_outstanding <= lines_outstanding + {3'd0, line_done} - {3'd0, line_sent_pulse};
    end
  end

  // slot counters
  assign slot_fire = (phase == PHASE_SLOTS) & (line_open | buffer_free[buffer]);
  assign group_last = group == LAST_GROUP;
  assign bin_last = bin == 9'd511;
  assign line_done = slot_fire & group_last & bin_last;
  assign first_read = (phase == PHASE_FIRST_READ) & (wait_count == 4'd0);
  assign next_read = (phase == PHASE_SLOTS) & read_armed & (read_count == 4'd0) & ~last_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      wait_count <= 4'd0;
    end else if (form_start) begin
      phase <= PHASE_FIRST_READ;
      wait_count <= FIRST_READ_WAIT;
    end else if (form_finish) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_FIRST_READ: begin
          if (wait_count == 4'd0) begin
            phase <= PHASE_READ_WAIT;
            wait_count <= READ_TO_SLOT;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
        PHASE_READ_WAIT: begin
          if (wait_count == 4'd0) begin
            phase <= PHASE_SLOTS;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
        PHASE_SLOTS: begin
          if (line_done & last_line) begin
            phase <= PHASE_DRAIN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst | form_start) begin
      line_open <= 1'b0;
      buffer <= 1'b0;
      bin <= 9'd0;
      group <= '0;
    end else if (slot_fire) begin
      line_open <= ~(group_last & bin_last);
      group <= group_last ? '0 : group + 1'b1;
      if (group_last) begin
        bin <= bin + 9'd1;
      end
      if (group_last & bin_last) begin
        buffer <= ~buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line <= 9'd0;
    end else if (form_start) begin
      line <= shot_first;
    end else if (line_done & ~last_line) begin
      line <= line_following;
    end
  end

  // delay reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_armed <= 1'b0;
      read_count <= 4'd0;
    end else if (form_start) begin
      read_armed <= 1'b0;
    end else if (slot_fire & ~line_open) begin
      read_armed <= 1'b1;
      read_count <= LINE_START_TO_READ;
    end else if (read_count == 4'd0) begin
      read_armed <= 1'b0;
    end else if (read_armed) begin
      read_count <= read_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_read <= 1'b0;
    end else begin
      delay_read <= first_read | next_read;
    end
  end

  always_ff @(posedge clk) begin
    if (first_read) begin
      delay_read_direction <= line;
    end else if (next_read) begin
      delay_read_direction <= line_following;
    end
  end

  // slot register
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_line_start <= 1'b0;
      slot_first_group <= 1'b0;
      slot_last_group <= 1'b0;
    end else begin
      slot_valid <= slot_fire;
      slot_line_start <= slot_fire & ~line_open;
      slot_first_group <= slot_fire & (group == '0);
      slot_last_group <= slot_fire & group_last;
    end
  end

  always_ff @(posedge clk) begin
    slot_bin <= bin;
    slot_group <= 4'(group);
    slot_tag <= {line, buffer, bin_last, bin};
  end

  // tree tag pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[SLOT_TO_TREE_INPUT-2:0], slot_valid};
      first_pipe <= {first_pipe[SLOT_TO_TREE_INPUT-2:0], slot_first_group};
      last_pipe <= {last_pipe[SLOT_TO_TREE_INPUT-2:0], slot_last_group};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= slot_tag;
    for (int stage = 1; stage < SLOT_TO_TREE_INPUT; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage-1];
    end
  end

  assign tree_valid = valid_pipe[SLOT_TO_TREE_INPUT-1];
  assign tree_first_group = first_pipe[SLOT_TO_TREE_INPUT-1];
  assign tree_last_group = last_pipe[SLOT_TO_TREE_INPUT-1];
  assign tree_tag = tag_pipe[SLOT_TO_TREE_INPUT-1];

  // lines are sent only by a running form phase
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(line_sent_pulse && !form_busy));
      assert (!(line_sent_pulse && lines_outstanding == 4'd0));
      assert (!(form_start && bist_running));
    end
  end

endmodule
