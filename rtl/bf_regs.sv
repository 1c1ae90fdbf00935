module bf_regs
  import bf_pkg::*;
(
  input  logic                   reg_clk,
  input  logic                   reg_rst,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic [32:0]            config_word,
  output logic                   config_written,
  input  logic                   config_pending,
  output logic                   command_valid,
  output logic [2:0]             command_bits,
  input  logic                   command_accept,
  input  logic                   command_done,
  input  logic                   command_refused,
  input  logic                   core_ready,
  input  logic [STATUS_BITS-1:0] status_word
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_K0 = 16'h0010;
  localparam logic [15:0] ADDRESS_OUT_SHIFT = 16'h0014;
  localparam logic [15:0] ADDRESS_LINE_FIRST = 16'h0018;
  localparam logic [15:0] ADDRESS_LINE_LAST = 16'h001C;
  localparam logic [15:0] ADDRESS_LOST_SHOTS = 16'h0020;
  localparam logic [15:0] ADDRESS_PARITY_ERRORS = 16'h0024;
  localparam logic [15:0] ADDRESS_SAT_FFT = 16'h0028;
  localparam logic [15:0] ADDRESS_SAT_MATCH = 16'h002C;
  localparam logic [15:0] ADDRESS_SAT_IFFT = 16'h0030;
  localparam logic [15:0] ADDRESS_SAT_VOXEL = 16'h0034;
  localparam logic [15:0] ADDRESS_LINES_DONE = 16'h0038;
  localparam logic [15:0] ADDRESS_BIST_FAIL_LO = 16'h0040;
  localparam logic [15:0] ADDRESS_BIST_FAIL_HI = 16'h0044;
  localparam logic [15:0] ADDRESS_BIST_CYCLES = 16'h0048;

  localparam logic [31:0] IDENTITY = 32'h1BF0_0000 + 32'(LANES);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_COMMAND = 2'd1;
  localparam logic [1:0] STATE_ACK = 2'd2;

  logic [1:0]  state;
  logic        ack_flag;
  logic        refused_flag;
  logic [9:0]  k0;
  logic [4:0]  out_shift;
  logic [8:0]  line_first;
  logic [8:0]  line_last;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        access;
  logic        write_command;
  logic        command_send;
  logic        command_refuse;

  // status register
  assign status_value = {22'd0,
                         config_pending,
                         refused_flag,
                         status_word[STATUS_SHOT_COMPLETE],
                         status_word[STATUS_SHOT_OPEN],
                         status_word[STATUS_DELAYS_VALID],
                         status_word[STATUS_BIST_DONE],
                         status_word[STATUS_BIST_BUSY],
                         status_word[STATUS_FORM_BUSY],
                         status_word[STATUS_RUN_PENDING],
                         core_ready};

  // read multiplexer
  always_comb begin
    case (reg_addr)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_STATUS: read_value = status_value;
      ADDRESS_K0: read_value = {22'd0, k0};
      ADDRESS_OUT_SHIFT: read_value = {27'd0, out_shift};
      ADDRESS_LINE_FIRST: read_value = {23'd0, line_first};
      ADDRESS_LINE_LAST: read_value = {23'd0, line_last};
      ADDRESS_LOST_SHOTS: read_value = {16'd0, status_word[STATUS_LOST_SHOTS +: 16]};
      ADDRESS_PARITY_ERRORS: read_value = {16'd0, status_word[STATUS_PARITY_ERRORS +: 16]};
      ADDRESS_SAT_FFT: read_value = {16'd0, status_word[STATUS_SAT_FFT +: 16]};
      ADDRESS_SAT_MATCH: read_value = {16'd0, status_word[STATUS_SAT_MATCH +: 16]};
      ADDRESS_SAT_IFFT: read_value = {16'd0, status_word[STATUS_SAT_IFFT +: 16]};
      ADDRESS_SAT_VOXEL: read_value = {16'd0, status_word[STATUS_SAT_VOXEL +: 16]};
      ADDRESS_LINES_DONE: read_value = {16'd0, status_word[STATUS_LINES_DONE +: 16]};
      ADDRESS_BIST_FAIL_LO: read_value = status_word[STATUS_BIST_RESULT +: 32];
      ADDRESS_BIST_FAIL_HI: read_value = {24'd0, status_word[STATUS_BIST_RESULT + 32 +: 8]};
      ADDRESS_BIST_CYCLES: read_value = {15'd0, status_word[STATUS_BIST_CYCLES +: 17]};
      default: read_value = 32'd0;
    endcase
  end

  // access decode
  assign access = (state == STATE_IDLE) & reg_req;
  assign write_command = access & reg_we & (reg_addr == ADDRESS_COMMAND);
  assign command_send = write_command & (|reg_wdata[2:0]) & core_ready;
  assign command_refuse = write_command & (|reg_wdata[2:0]) & ~core_ready;

  // port handshake
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state <= STATE_IDLE;
      ack_flag <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (command_send) begin
            state <= STATE_COMMAND;
            command_valid <= 1'b1;
          end else if (access) begin
            state <= STATE_ACK;
            ack_flag <= 1'b1;
          end
        end
        STATE_COMMAND: begin
          if (command_accept) begin
            state <= STATE_ACK;
            ack_flag <= 1'b1;
            command_valid <= 1'b0;
          end
        end
        default: begin
          if (~reg_req) begin
            state <= STATE_IDLE;
            ack_flag <= 1'b0;
          end
        end
      endcase
    end
  end

  // an acknowledge raised on the edge that starts a reset would be seen while this side resets, so the
  // reset masks it and the master repeats the access after the reset
  assign reg_ack = ack_flag & ~reg_rst;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata <= 32'd0;
    end else if (access) begin
      reg_rdata <= reg_we ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (command_send) begin
      command_bits <= reg_wdata[2:0];
    end
  end

  // refused flag
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      refused_flag <= 1'b0;
    end else if (command_refuse | command_refused) begin
      refused_flag <= 1'b1;
    end else if (write_command & reg_wdata[3]) begin
      refused_flag <= 1'b0;
    end
  end

  // shot configuration
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      k0 <= 10'd0;
      out_shift <= 5'd0;
      line_first <= 9'd0;
      line_last <= 9'd511;
      config_written <= 1'b0;
    end else begin
      config_written <= 1'b0;
      if (access & reg_we) begin
        case (reg_addr)
          ADDRESS_K0: begin
            k0 <= (reg_wdata[9:0] > 10'd512) ? 10'd512 : reg_wdata[9:0];
            config_written <= 1'b1;
          end
          ADDRESS_OUT_SHIFT: begin
            out_shift <= reg_wdata[4:0];
            config_written <= 1'b1;
          end
          ADDRESS_LINE_FIRST: begin
            line_first <= reg_wdata[8:0];
            config_written <= 1'b1;
          end
          ADDRESS_LINE_LAST: begin
            line_last <= reg_wdata[8:0];
            config_written <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign config_word = {line_last, line_first, out_shift, k0};

  // results come with the acceptance
  always_ff @(posedge reg_clk) begin
    if (!reg_rst) begin
      assert (!(command_done && !command_accept));
      assert (!(command_accept && state != STATE_COMMAND));
    end
  end

endmodule
