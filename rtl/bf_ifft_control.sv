module bf_ifft_control
  import bf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                match_valid,
  input  logic [TAG_BITS-1:0] match_tag,
  output logic [1:0]          buffer_free,
  output logic                busy,
  output logic [1:0]          engine_owns,
  output logic                request_read,
  output logic                request_write,
  output logic [1:0]          request_mask,
  output logic [1:0]          read_bank,
  output logic [6:0]          read_row,
  output logic [6:0]          read_row_pair,
  output logic [1:0]          write_bank,
  output logic [6:0]          write_row,
  output logic [6:0]          write_row_pair,
  output logic                arrival_load,
  output logic [2:0]          arrival_source,
  output logic [1:0]          arrival_mask,
  output logic [7:0]          exponent,
  output logic                voxel_valid,
  output logic                voxel_last,
  output logic [8:0]          voxel_line,
  input  logic                voxel_ready
);

  // a butterfly is written back this many cycles after it is read
  localparam logic [8:0] WRITE_LAG = 9'd7;
  localparam logic [8:0] LAST_STEP = 9'd262;

  // bank of a word: parity of the even and of the odd address bits
  function automatic logic [1:0] bank_of(input logic [8:0] address);
    return {^(address & 9'h0aa), ^(address & 9'h155)};
  endfunction

  // order the butterflies of a stage so that index bit 0 sets the parity of the address bits of the
  // class other than the stage bit. neighbours then use opposite bank pairs, and a read never meets
  // the write of the butterfly seven places back in one bank.
  function automatic logic [8:0] butterfly_address(input logic [3:0] stage_number, input logic [7:0] index);
    logic [7:0] source;
    logic [8:0] low_mask;
    logic [8:0] spread;
    logic [8:0] other_bits;
    logic [8:0] parity_bit;
    logic       other_parity;
    source = index;
    if (~stage_number[0] & (stage_number != 4'd0)) begin
      source = {index[7:2], index[0], index[1]};
    end
    low_mask = (9'd1 << stage_number) - 9'd1;
    spread = ({1'b0, source} & low_mask) | (({1'b0, source} & ~low_mask) << 1);
    other_bits = stage_number[0] ? 9'h155 : 9'h0aa;
    parity_bit = stage_number[0] ? 9'h001 : 9'h002;
    other_parity = ^(spread & other_bits);
    return (other_parity ^ index[0]) ? (spread ^ parity_bit) : spread;
  endfunction

  function automatic logic [7:0] reverse_byte(input logic [7:0] value);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7 - i];
    end
    return reversed;
  endfunction

  // match tag fields
  logic       match_buffer;
  logic       match_last_bin;
  logic [8:0] match_line;

  assign match_buffer = match_tag[TAG_BUFFER];
  assign match_last_bin = match_tag[TAG_LAST_BIN];
  assign match_line = match_tag[TAG_LINE +: 9];

  // engine state
  logic [1:0] full;
  logic [8:0] line_number [2];
  logic       engine_active;
  logic       engine_buffer;
  logic       readout;
  logic [3:0] stage;
  logic [8:0] step;
  logic [8:0] launch_beat;
  logic [8:0] next_beat;

  // read pipeline tags
  logic       request_buffer;
  logic       request_readout;
  logic [7:0] request_beat;
  logic [7:0] request_exponent;
  logic       fetch_read;
  logic       fetch_readout;
  logic [7:0] fetch_beat;
  logic [2:0] fetch_source;
  logic [1:0] fetch_mask;
  logic [7:0] fetch_exponent;
  logic       arrival_read;
  logic       arrival_readout;
  logic [7:0] arrival_beat;

  // readout handshake
  logic slot_free;
  logic arrival_hit;
  logic capture;
  logic miss;
  logic launch;
  logic readout_done;
  logic start;
  logic start_buffer;

  assign slot_free = ~voxel_valid | voxel_ready;
  assign arrival_hit = arrival_read & arrival_readout & (arrival_beat == next_beat[7:0]) & ~next_beat[8];
  assign capture = arrival_hit & slot_free;
  assign miss = arrival_hit & ~slot_free;
  assign launch = engine_active & readout & ~launch_beat[8] & slot_free;
  assign readout_done = engine_active & readout & next_beat[8] & ~voxel_valid;
  assign start = ~engine_active & (|full);
  assign start_buffer = ~full[0];

  // buffers and engine sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_free <= 2'b11;
      full <= 2'b00;
      engine_active <= 1'b0;
      engine_buffer <= 1'b0;
      readout <= 1'b0;
      stage <= 4'd0;
      step <= 9'd0;
      launch_beat <= 9'd0;
      next_beat <= 9'd0;
    end else begin
      if (match_valid) begin
        buffer_free[match_buffer] <= 1'b0;
        if (match_last_bin) begin
          full[match_buffer] <= 1'b1;
        end
      end

      if (start) begin
        engine_active <= 1'b1;
        engine_buffer <= start_buffer;
        full[start_buffer] <= 1'b0;
        readout <= 1'b0;
        stage <= 4'd8;
        step <= 9'd0;
      end else if (engine_active & ~readout) begin
        if (step == LAST_STEP) begin
          step <= 9'd0;
          if (stage == 4'd0) begin
            readout <= 1'b1;
            launch_beat <= 9'd0;
            next_beat <= 9'd0;
          end else begin
            stage <= stage - 4'd1;
          end
        end else begin
          step <= step + 9'd1;
        end
      end else if (engine_active) begin
        if (miss) begin
          launch_beat <= next_beat;
        end else if (launch) begin
          launch_beat <= launch_beat + 9'd1;
        end
        if (capture) begin
          next_beat <= next_beat + 9'd1;
        end
        if (readout_done) begin
          engine_active <= 1'b0;
          readout <= 1'b0;
          buffer_free[engine_buffer] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      line_number[match_buffer] <= match_line;
    end
  end

  // request addresses
  logic       transform_read;
  logic       transform_write;
  logic [7:0] write_index;
  logic [8:0] transform_address;
  logic [8:0] write_address;
  logic [8:0] read_address;
  logic [6:0] pair_rows;

  assign transform_read = engine_active & ~readout & ~step[8];
  assign transform_write = engine_active & ~readout & (step >= WRITE_LAG);
  assign write_index = 8'(step - WRITE_LAG);
  assign transform_address = butterfly_address(stage, step[7:0]);
  assign write_address = butterfly_address(stage, write_index);
  assign read_address = readout ? {1'b0, reverse_byte(launch_beat[7:0])} : transform_address;
  assign pair_rows = readout ? 7'h40 : 7'((9'd1 << stage) >> 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_read <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_read <= transform_read | launch;
      request_write <= transform_write;
    end
  end

  always_ff @(posedge clk) begin
    request_buffer <= engine_buffer;
    request_readout <= readout;
    request_beat <= launch_beat[7:0];
    request_mask <= (stage[0] & ~readout) ? 2'b10 : 2'b01;
    request_exponent <= 8'(transform_address << (4'd8 - stage));
    read_bank <= bank_of(read_address);
    read_row <= read_address[8:2];
    read_row_pair <= read_address[8:2] | pair_rows;
    write_bank <= bank_of(write_address);
    write_row <= write_address[8:2];
    write_row_pair <= write_address[8:2] | pair_rows;
  end

  // tags follow the read to the bank outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_read <= 1'b0;
      arrival_read <= 1'b0;
    end else begin
      fetch_read <= request_read;
      arrival_read <= fetch_read;
    end
  end

  always_ff @(posedge clk) begin
    fetch_readout <= request_readout;
    fetch_beat <= request_beat;
    fetch_source <= {request_buffer, read_bank};
    fetch_mask <= request_mask;
    fetch_exponent <= request_exponent;
    arrival_readout <= fetch_readout;
    arrival_beat <= fetch_beat;
    arrival_source <= fetch_source;
    arrival_mask <= fetch_mask;
    exponent <= fetch_exponent;
  end

  assign arrival_load = arrival_read & (~arrival_readout | capture);

  // voxel handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      voxel_valid <= 1'b0;
    end else if (capture) begin
      voxel_valid <= 1'b1;
    end else if (voxel_ready) begin
      voxel_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      voxel_last <= &arrival_beat;
      voxel_line <= line_number[engine_buffer];
    end
  end

  assign engine_owns = {engine_active & engine_buffer, engine_active & ~engine_buffer};
  assign busy = engine_active | (|full) | request_read | request_write | fetch_read | arrival_read | voxel_valid;

endmodule
