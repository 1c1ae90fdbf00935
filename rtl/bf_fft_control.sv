module bf_fft_control (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  shot_k0,
  input  logic        load_valid,
  input  logic [4:0]  load_channel,
  input  logic        load_end,
  input  logic        load_good,
  input  logic        split_done,
  output logic        busy,
  output logic        done,
  output logic [4:0]  channel,

  // memory ports, buffer 0 in banks 0 to 3 and buffer 1 in banks 4 to 7
  output logic        macro_ce [8],
  output logic        macro_we [8],
  output logic [7:0]  macro_address [8],

  // write data and read data steering
  output logic        write_load,
  output logic [1:0]  load_bank,
  output logic [1:0]  write_rotation,
  output logic        read_enable,
  output logic        read_buffer,
  output logic [1:0]  read_bank [4],

  // multipliers and split pass
  output logic [1:0]  feed_phase,
  output logic        combine_second,
  output logic        split_mode,
  output logic [10:0] first_angle,
  output logic [9:0]  second_angle,
  output logic        split_valid,
  output logic        split_last,
  output logic [8:0]  split_bin
);

  // edges after the start cycle
  localparam int READ_EDGE = 2;
  localparam int FEED_EDGE = 4;
  localparam int COMBINE_EDGE = 8;
  localparam int WRITE_EDGE = 10;

  // 128 frames of three cycles, reads in the first two; the next stage reads only after the
  // last write of this one
  localparam int FRAME_CYCLES = 384;
  localparam int LAST_START = FRAME_CYCLES - 2;
  localparam int STAGE_CYCLES = LAST_START + 1 + WRITE_EDGE - READ_EDGE;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_STAGES,
    STATE_SPLIT
  } state_t;

  function automatic logic [1:0] digit_sum(input logic [9:0] value);
    return value[1:0] + value[3:2] + value[5:4] + value[7:6] + value[9:8];
  endfunction

  // word address of input m of butterfly index in a stage
  function automatic logic [7:0] word_address(input logic [7:0] index, input logic [1:0] m, input logic [2:0] stage);
    case (stage)
      3'd0: return index;
      3'd1: return {index[7:2], m};
      3'd2: return {index[7:4], m, index[3:2]};
      3'd3: return {index[7:6], m, index[5:2]};
      default: return {m, index[7:2]};
    endcase
  endfunction

  // twiddle exponent step of a butterfly on the 1024-point circle
  function automatic logic [9:0] exponent(input logic [7:0] index, input logic [2:0] stage);
    case (stage)
      3'd0: return 10'd0;
      3'd1: return {2'b00, index[1:0], 6'd0};
      3'd2: return {2'b00, index[3:0], 4'd0};
      3'd3: return {2'b00, index[5:0], 2'd0};
      default: return {2'b00, index};
    endcase
  endfunction

  // sequencer
  state_t     state;
  state_t     state_next;
  logic [8:0] beat;
  logic [2:0] stage;
  logic [9:0] count;
  logic [1:0] phase;
  logic [6:0] frame;
  logic [9:0] k0;
  logic       load_beat;
  logic       stage_end;
  logic       start_butterfly;
  logic       start_split;
  logic [7:0] start_index;

  assign load_beat = load_valid & ((state == STATE_IDLE) | (state == STATE_LOAD));
  assign stage_end = count == 10'(STAGE_CYCLES - 1);
  assign start_butterfly = (state == STATE_STAGES) & (count < 10'(FRAME_CYCLES)) & (phase != 2'd2);
  assign start_split = (state == STATE_SPLIT) & ~count[9];
  assign start_index = {frame, phase[0]};

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE, STATE_LOAD: begin
        if (load_beat & load_end) begin
          state_next = load_good ? STATE_STAGES : STATE_IDLE;
        end else if (load_beat) begin
          state_next = STATE_LOAD;
        end
      end
      STATE_STAGES: begin
        if (stage_end & (stage == 3'd4)) begin
          state_next = STATE_SPLIT;
        end
      end
      default: begin
        if (split_done) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  // the clock stops once busy falls, so every register must then hold its resting value
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      beat <= '0;
      stage <= '0;
      count <= '0;
      phase <= '0;
      frame <= '0;
      channel <= '0;
    end else begin
      state <= state_next;
      busy <= (state_next != STATE_IDLE) | load_valid | split_done;
      done <= split_done;
      if (load_beat) begin
        beat <= load_end ? 9'd0 : beat + 9'd1;
      end
      if ((state == STATE_IDLE) & load_valid) begin
        channel <= load_channel;
      end
      if (state == STATE_STAGES) begin
        if (stage_end) begin
          count <= '0;
          phase <= '0;
          frame <= '0;
          stage <= stage + 3'd1;
        end else begin
          count <= count + 10'd1;
          phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
          if (phase == 2'd2) begin
            frame <= frame + 7'd1;
          end
        end
      end else if (state == STATE_SPLIT) begin
        if (~count[9]) begin
          count <= count + 10'd1;
        end
      end else begin
        count <= '0;
        phase <= '0;
        frame <= '0;
        stage <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) & load_valid) begin
      k0 <= shot_k0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(load_beat & load_end & load_good) || (beat == 9'd511));
    end
  end

  // butterfly pipeline, index 1 is edge 1
  logic       butterfly_valid [1:WRITE_EDGE-1];
  logic [7:0] butterfly_index [1:WRITE_EDGE-1];
  logic [2:0] butterfly_stage [1:WRITE_EDGE-1];
  logic [1:0] butterfly_phase [1:COMBINE_EDGE];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i < WRITE_EDGE; i++) begin
        butterfly_valid[i] <= 1'b0;
      end
    end else begin
      butterfly_valid[1] <= start_butterfly;
      for (int i = 2; i < WRITE_EDGE; i++) begin
        butterfly_valid[i] <= butterfly_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    butterfly_index[1] <= start_index;
    butterfly_stage[1] <= stage;
    butterfly_phase[1] <= phase;
    for (int i = 2; i < WRITE_EDGE; i++) begin
      butterfly_index[i] <= butterfly_index[i-1];
      butterfly_stage[i] <= butterfly_stage[i-1];
    end
    for (int i = 2; i <= COMBINE_EDGE; i++) begin
      butterfly_phase[i] <= butterfly_phase[i-1];
    end
  end

  assign feed_phase = butterfly_phase[FEED_EDGE];
  assign combine_second = butterfly_phase[COMBINE_EDGE] == 2'd1;
  assign split_mode = state == STATE_SPLIT;

  // twiddle steps of this and the previous butterfly
  logic [9:0] current_step;
  logic [9:0] previous_step;

  assign current_step = exponent(start_index, stage);
  assign previous_step = exponent(butterfly_index[1], butterfly_stage[1]);

  // split pipeline
  logic       split_valid_q [1:FEED_EDGE];
  logic       split_last_q [1:FEED_EDGE];
  logic [8:0] split_bin_q [1:FEED_EDGE];
  logic [9:0] split_bin_k_q [1:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= FEED_EDGE; i++) begin
        split_valid_q[i] <= 1'b0;
      end
    end else begin
      split_valid_q[1] <= start_split;
      for (int i = 2; i <= FEED_EDGE; i++) begin
        split_valid_q[i] <= split_valid_q[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    split_last_q[1] <= count[8:0] == 9'd511;
    split_bin_q[1] <= count[8:0];
    split_bin_k_q[1] <= k0 + {1'b0, count[8:0]};
    split_bin_k_q[2] <= split_bin_k_q[1];
    for (int i = 2; i <= FEED_EDGE; i++) begin
      split_last_q[i] <= split_last_q[i-1];
      split_bin_q[i] <= split_bin_q[i-1];
    end
  end

  assign split_valid = split_valid_q[FEED_EDGE];
  assign split_last = split_last_q[FEED_EDGE];
  assign split_bin = split_bin_q[FEED_EDGE];

  // twiddle angles, three cycles ahead of the multiplier inputs; the split pass borrows the
  // first multiplier one cycle later than a butterfly would
  always_ff @(posedge clk) begin
    if (state == STATE_SPLIT) begin
      first_angle <= {1'b0, split_bin_k_q[1]};
    end else if (phase == 2'd0) begin
      first_angle <= {current_step, 1'b0};
    end else if (phase == 2'd1) begin
      first_angle <= {previous_step + (previous_step << 1), 1'b0};
    end else begin
      first_angle <= {previous_step << 1, 1'b0};
    end
    if (phase == 2'd0) begin
      second_angle <= current_step << 1;
    end else if (phase == 2'd1) begin
      second_angle <= current_step;
    end else begin
      second_angle <= previous_step + (previous_step << 1);
    end
  end

  // load addresses, base-4 digit reversed
  logic [9:0] even_number;
  logic [7:0] odd_number;
  logic [7:0] even_address;
  logic [7:0] odd_address;
  logic [1:0] odd_bank;

  assign even_number = {beat, 1'b0};
  assign odd_number = {beat[6:0], 1'b1};
  assign even_address = {even_number[1:0], even_number[3:2], even_number[5:4], even_number[7:6]};
  assign odd_address = {odd_number[1:0], odd_number[3:2], odd_number[5:4], odd_number[7:6]};
  assign load_bank = digit_sum(even_number);
  assign odd_bank = load_bank + 2'd1;
  assign write_load = load_beat;

  // butterfly reads and writes; the last stage puts input m into bank m at the butterfly index,
  // the layout in which the split pass reads a bin and its mirror from different banks
  logic [1:0] read_rest;
  logic       read_source_buffer;
  logic       write_last_stage;
  logic       write_buffer;
  logic [7:0] write_index;
  logic [2:0] write_stage;

  assign read_rest = digit_sum({2'b00, butterfly_index[1]});
  assign read_source_buffer = butterfly_stage[1][0];
  assign write_index = butterfly_index[WRITE_EDGE-1];
  assign write_stage = butterfly_stage[WRITE_EDGE-1];
  assign write_last_stage = write_stage == 3'd4;
  assign write_buffer = ~write_stage[0];
  assign write_rotation = write_last_stage ? 2'd0 : digit_sum({2'b00, write_index});

  // split reads of bin k and of 1024 - k, one word when they meet
  logic [9:0] split_low;
  logic [9:0] split_high;

  assign split_low = split_bin_k_q[1];
  assign split_high = 10'd0 - split_bin_k_q[1];

  // memory port registers
  for (genvar macro = 0; macro < 8; macro++) begin : g_port
    localparam logic       BUFFER = 1'(macro / 4);
    localparam logic [1:0] BANK = 2'(macro % 4);

    logic       load_hit;
    logic       write_hit;
    logic       read_hit;
    logic       split_low_hit;
    logic       split_high_hit;
    logic [7:0] load_address;
    logic [7:0] write_address;
    logic [7:0] read_address;
    logic [7:0] split_address;

    assign load_hit = load_beat & (BUFFER == 1'b0) & ((BANK == load_bank) | (BANK == odd_bank));
    assign write_hit = butterfly_valid[WRITE_EDGE-1] & (BUFFER == write_buffer);
    assign read_hit = butterfly_valid[1] & (BUFFER == read_source_buffer);
    assign split_low_hit = split_valid_q[1] & (BUFFER == 1'b1) & (BANK == split_low[9:8]);
    assign split_high_hit = split_valid_q[1] & (BUFFER == 1'b1) & (BANK == split_high[9:8]);
    assign load_address = (BANK == load_bank) ? even_address : odd_address;
    assign write_address = write_last_stage ? write_index : word_address(write_index, BANK - write_rotation, write_stage);
    assign read_address = word_address(butterfly_index[1], BANK - read_rest, butterfly_stage[1]);
    assign split_address = split_low_hit ? split_low[7:0] : split_high[7:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        macro_ce[macro] <= 1'b0;
        macro_we[macro] <= 1'b0;
      end else begin
        macro_ce[macro] <= load_hit | write_hit | read_hit | split_low_hit | split_high_hit;
        macro_we[macro] <= load_hit | write_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (load_hit) begin
        macro_address[macro] <= load_address;
      end else if (write_hit) begin
        macro_address[macro] <= write_address;
      end else if (read_hit) begin
        macro_address[macro] <= read_address;
      end else begin
        macro_address[macro] <= split_address;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(write_hit & (read_hit | split_low_hit | split_high_hit | load_hit)));
      end
    end
  end

  // read data steering for the registers after the macros; bank of 1024 - k from the bits of k
  logic [9:0] steer_bin;
  logic [1:0] steer_low_bank;
  logic [1:0] steer_high_bank;
  logic [1:0] steer_rest;

  assign steer_bin = split_bin_k_q[2];
  assign steer_low_bank = steer_bin[9:8];
  assign steer_high_bank = ~steer_bin[9:8] + {1'b0, steer_bin[7:0] == 8'd0};
  assign steer_rest = digit_sum({2'b00, butterfly_index[2]});

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= butterfly_valid[2] | split_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (split_valid_q[2]) begin
      read_buffer <= 1'b1;
      read_bank[0] <= steer_low_bank;
      read_bank[1] <= steer_high_bank;
    end else begin
      read_buffer <= butterfly_stage[2][0];
      read_bank[0] <= steer_rest;
      read_bank[1] <= steer_rest + 2'd1;
    end
    read_bank[2] <= steer_rest + 2'd2;
    read_bank[3] <= steer_rest + 2'd3;
  end

endmodule
