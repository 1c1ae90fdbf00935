module bf_skid_buffer #(
  parameter int WIDTH = 76
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             empty
);

  logic             input_valid;
  logic [WIDTH-1:0] input_data;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] entry [2];
  logic             read_pointer;
  logic             write_pointer;
  logic             store;
  logic             stored_none;
  logic             room;

  // pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
  end

  // head of the buffer
  // the head select is a flip-flop of its own to keep its fanout out of the parser's decision
  assign head_valid = ~stored_none | input_valid;
  assign head_data = stored_none ? input_data : entry[read_pointer];
  assign empty = stored_none & ~input_valid;

  // a word taken straight from the pin register is not stored, and the entry write need not wait for
  // that decision because an entry that is not counted is free
  assign store = input_valid & ~((count == 2'd0) & pop);
  assign count_next = count + {1'b0, input_valid} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (input_valid) begin
      entry[write_pointer] <= input_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      stored_none <= 1'b1;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count <= count_next;
      stored_none <= count_next == 2'd0;
      if (store) begin
        write_pointer <= ~write_pointer;
      end
      if (pop & (count != 2'd0)) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // ready from a flip-flop
  // a word can still land in the pin register after ready falls, so ready stays high only while the
  // buffer has room for that word and one more
  assign room = (count_next == 2'd0) | ((count_next == 2'd1) & ~in_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~rst_early & ~hold & room;
    end
  end

  // never more than two words waiting
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((count == 2'd2) && input_valid && !pop));
      assert (!(pop && !head_valid));
    end
  end

endmodule
