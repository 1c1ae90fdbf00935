module bf_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_start,
  output logic        bist_running,
  output logic        bist_done_pulse,
  output logic [16:0] bist_bus,
  input  logic [39:0] bist_fail_in,
  output logic [39:0] bist_result,
  output logic        bist_done,
  output logic [16:0] bist_cycles
);

  import bf_pkg::*;

  // leave room for pipeline registers on the bus and on the fail flags
  localparam int DRAIN_CYCLES = 16;
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SETTLE,
    PHASE_MARCH,
    PHASE_DRAIN,
    PHASE_RELEASE
  } phase_t;

  phase_t      phase;
  logic [4:0]  step;
  logic        background;
  logic [2:0]  element;
  logic        operation;
  logic [10:0] address;

  // element decode
  logic element_down;
  logic element_two_ops;
  logic next_element_down;
  logic last_address;
  logic last_step;

  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_two_ops = (element != 3'd0) & (element != 3'd5);
  assign next_element_down = (element == 3'd2) | (element == 3'd3);
  assign last_address = element_down ? (address == 11'd0) : (address == 11'd2047);
  assign last_step = (phase == PHASE_DRAIN) ? (step == 5'(DRAIN_CYCLES - 1)) : (step == 5'(BIST_SETTLE - 1));

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      step <= '0;
      background <= 1'b0;
      element <= '0;
      operation <= 1'b0;
      address <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (bist_start) begin
            phase <= PHASE_SETTLE;
            step <= '0;
            background <= 1'b0;
            element <= '0;
            operation <= 1'b0;
            address <= '0;
          end
        end

        PHASE_SETTLE: begin
          step <= step + 5'd1;
          if (last_step) begin
            phase <= PHASE_MARCH;
          end
        end

        PHASE_MARCH: begin
          if (element_two_ops & ~operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (~last_address) begin
              address <= element_down ? address - 11'd1 : address + 11'd1;
            end else if (element != 3'(LAST_ELEMENT)) begin
              element <= element + 3'd1;
              address <= next_element_down ? 11'd2047 : 11'd0;
            end else if (~background) begin
              background <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              phase <= PHASE_DRAIN;
              step <= '0;
            end
          end
        end

        PHASE_DRAIN: begin
          step <= step + 5'd1;
          if (last_step) begin
            phase <= PHASE_RELEASE;
            step <= '0;
          end
        end

        // the functional side takes the macros back only after the select has settled
        PHASE_RELEASE: begin
          step <= step + 5'd1;
          if (last_step) begin
            phase <= PHASE_IDLE;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // operation decode
  logic next_select;
  logic next_valid;
  logic next_write;
  logic next_invert;
  logic next_clear;

  assign next_select = (phase == PHASE_SETTLE) | (phase == PHASE_MARCH) | (phase == PHASE_DRAIN);
  assign next_valid = (phase == PHASE_MARCH);
  assign next_write = (element == 3'd0) | (element_two_ops & operation);
  assign next_invert = operation ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign next_clear = (phase == PHASE_SETTLE);

  // bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_bus <= '0;
    end else begin
      bist_bus[BIST_SELECT] <= next_select;
      bist_bus[BIST_VALID] <= next_valid;
      bist_bus[BIST_WRITE] <= next_valid & next_write;
      bist_bus[BIST_ADDRESS +: 11] <= address;
      bist_bus[BIST_INVERT] <= next_invert;
      bist_bus[BIST_CHECKER] <= background;
      bist_bus[BIST_CLEAR] <= next_clear;
    end
  end

  // run state and result
  logic capture;
  logic finish;

  assign capture = (phase == PHASE_DRAIN) & last_step;
  assign finish = (phase == PHASE_RELEASE) & last_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_running <= 1'b0;
      bist_done_pulse <= 1'b0;
      bist_done <= 1'b0;
      bist_result <= '0;
    end else begin
      bist_done_pulse <= finish;
      if (bist_start & (phase == PHASE_IDLE)) begin
        bist_running <= 1'b1;
        bist_done <= 1'b0;
      end else if (finish) begin
        bist_running <= 1'b0;
        bist_done <= 1'b1;
      end
      if (capture) begin
        bist_result <= bist_fail_in;
      end
    end
  end

  // cycle count, start pulse to done pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_cycles <= '0;
    end else if (bist_start & (phase == PHASE_IDLE)) begin
      bist_cycles <= 17'd1;
    end else if (bist_running) begin
      bist_cycles <= bist_cycles + 17'd1;
    end
  end

  // settle check on the bus
  logic       select_last;
  logic [2:0] select_age_q;
  logic [2:0] select_age;

  assign select_age = (bist_bus[BIST_SELECT] != select_last) ? 3'd0 : select_age_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_last <= 1'b0;
      select_age_q <= 3'd7;
    end else begin
      select_last <= bist_bus[BIST_SELECT];
      if (select_age != 3'd7) begin
        select_age_q <= select_age + 3'd1;
      end else begin
        select_age_q <= select_age;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && bist_bus[BIST_VALID]) begin
      assert (select_age >= 3'(BIST_SETTLE))
        else $error("memory test access %0d cycles after the select change", select_age);
    end
  end

endmodule
