module bf_handshake #(
  parameter int WIDTH = 1,
  parameter int RESULT_WIDTH = 1
) (
  input  logic                    source_clk,
  input  logic                    source_rst,
  input  logic                    source_link,
  input  logic                    source_start,
  input  logic [WIDTH-1:0]        source_word,
  output logic                    source_idle,
  output logic                    source_pending,
  output logic                    source_done,
  output logic                    source_lost,
  output logic [RESULT_WIDTH-1:0] source_result,
  input  logic                    destination_clk,
  input  logic                    destination_rst,
  input  logic                    destination_link,
  output logic                    destination_take,
  output logic [WIDTH-1:0]        destination_word,
  input  logic [RESULT_WIDTH-1:0] destination_result
);

  logic                    request;
  logic [WIDTH-1:0]        word;
  logic                    acknowledge;
  logic [RESULT_WIDTH-1:0] result;
  logic                    request_sync;
  logic                    acknowledge_sync;

  bf_sync2 u_sync_request (
    .clk (destination_clk),
    .d   (request),
    .q   (request_sync)
  );

  bf_sync2 u_sync_acknowledge (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // source side
  assign source_idle = ~request & ~acknowledge_sync;
  assign source_pending = request;

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      request <= 1'b0;
      source_done <= 1'b0;
      source_lost <= 1'b0;
    end else begin
      source_done <= request & acknowledge_sync & source_link;
      source_lost <= request & ~source_link;
      if (~source_link) begin
        request <= 1'b0;
      end else if (source_start & source_idle) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_start & source_idle) begin
      word <= source_word;
    end
  end

  // the result is held by the destination from before its acknowledge rose
  always_ff @(posedge source_clk) begin
    if (request & acknowledge_sync) begin
      source_result <= result;
    end
  end

  // destination side
  assign destination_take = request_sync & ~acknowledge & destination_link;
  assign destination_word = word;

  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      acknowledge <= 1'b0;
    end else if (~destination_link) begin
      acknowledge <= 1'b0;
    end else if (destination_take) begin
      acknowledge <= 1'b1;
    end else if (~request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge destination_clk) begin
    if (destination_take) begin
      result <= destination_result;
    end
  end

  // held words change only between transfers
  logic                    request_previous;
  logic [WIDTH-1:0]        word_previous;
  logic                    acknowledge_previous;
  logic [RESULT_WIDTH-1:0] result_previous;

  always_ff @(posedge source_clk) begin
    request_previous <= request;
    word_previous <= word;
    if (!source_rst && request && request_previous) begin
      assert (word == word_previous)
        else $error("held word changed during a request");
    end
  end

  always_ff @(posedge destination_clk) begin
    acknowledge_previous <= acknowledge;
    result_previous <= result;
    if (!destination_rst && acknowledge && acknowledge_previous) begin
      assert (result == result_previous)
        else $error("held result changed during an acknowledge");
    end
  end

endmodule
