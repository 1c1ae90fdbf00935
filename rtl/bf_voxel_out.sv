module bf_voxel_out
  import bf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic [4:0]  shot_shift,
  input  logic        voxel_valid,
  input  logic [31:0] voxel0_i,
  input  logic [31:0] voxel0_q,
  input  logic [31:0] voxel1_i,
  input  logic [31:0] voxel1_q,
  input  logic        voxel_last,
  input  logic [8:0]  voxel_line,
  output logic        voxel_ready,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic [63:0] out_tdata,
  output logic        out_tlast,
  output logic [8:0]  out_tuser,
  output logic        voxel_empty,
  output logic        line_sent_pulse,
  output logic        sat_voxel_pulse
);

  localparam int DEPTH = 4;

  // shift stage
  logic             accept;
  logic [3:0][31:0] sample;
  logic [3:0][31:0] shifted;
  logic [3:0]       round_bit;
  logic [3:0]       in_range;

  assign accept = voxel_valid & voxel_ready;
  assign sample = {voxel1_q, voxel1_i, voxel0_q, voxel0_i};

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      shifted[v] = 32'($signed(sample[v]) >>> shot_shift);
      round_bit[v] = (shot_shift != 5'd0) & sample[v][5'(shot_shift - 5'd1)];
      in_range[v] = (shifted[v][31:16] == '0) | (shifted[v][31:16] == '1);
    end
  end

  logic             shift_valid;
  logic [3:0][16:0] shift_value;
  logic [3:0]       shift_round;
  logic [3:0]       shift_in_range;
  logic [3:0]       shift_sign;
  logic             shift_last;
  logic [8:0]       shift_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int v = 0; v < 4; v++) begin
        shift_value[v] <= shifted[v][16:0];
        shift_round[v] <= round_bit[v];
        shift_in_range[v] <= in_range[v];
        shift_sign[v] <= shifted[v][31];
      end
      shift_last <= voxel_last;
      shift_line <= voxel_line;
    end
  end

  // round and saturate
  logic signed [17:0] rounded [4];
  logic [3:0][15:0]   voxel;
  logic [3:0]         clamp;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      rounded[v] = 18'(signed'(shift_value[v])) + 18'(shift_round[v]);
      if (!shift_in_range[v]) begin
        clamp[v] = 1'b1;
        voxel[v] = shift_sign[v] ? 16'h8000 : 16'h7fff;
      end else if (rounded[v] > 18'sd32767) begin
        clamp[v] = 1'b1;
        voxel[v] = 16'h7fff;
      end else if (rounded[v] < -18'sd32768) begin
        clamp[v] = 1'b1;
        voxel[v] = 16'h8000;
      end else begin
        clamp[v] = 1'b0;
        voxel[v] = rounded[v][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sat_voxel_pulse <= 1'b0;
    end else begin
      sat_voxel_pulse <= shift_valid & (|clamp);
    end
  end

  // output buffer
  logic [DEPTH-1:0][63:0] buffer_data;
  logic [DEPTH-1:0]       buffer_last;
  logic [DEPTH-1:0][8:0]  buffer_line;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic                   pop;
  logic                   load_output;
  logic                   skid_valid;
  logic                   skid_last;
  logic [63:0]            skid_data;
  logic [8:0]             skid_line;
  logic                   load_skid;
  logic [63:0]            next_data;
  logic                   next_last;
  logic [8:0]             next_line;

  // the buffer pops into the output stage whenever its skid register is free, so neither the pointers nor
  // the count see out_tready
  assign pop = ~skid_valid & (count != 3'd0);

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      buffer_data[write_pointer] <= {voxel[3], voxel[2], voxel[1], voxel[0]};
      buffer_last[write_pointer] <= shift_last;
      buffer_line[write_pointer] <= shift_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (shift_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        count <= count + 3'(shift_valid) - 3'd1;
      end else begin
        count <= count + 3'(shift_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      voxel_ready <= 1'b0;
    end else begin
      voxel_ready <= (count + 3'(shift_valid) + 3'(accept)) < 3'(DEPTH);
    end
  end

  // output stage: the output registers and one skid register. out_tready meets only their load enables,
  // and the value that each one loads is ready a cycle ahead.

  assign load_output = out_tready | ~out_tvalid;
  assign load_skid = ~load_output & pop;
  assign next_data = skid_valid ? skid_data : buffer_data[read_pointer];
  assign next_last = skid_valid ? skid_last : buffer_last[read_pointer];
  assign next_line = skid_valid ? skid_line : buffer_line[read_pointer];

  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      out_tvalid <= 1'b0;
    end else if (load_output) begin
      out_tvalid <= skid_valid | pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (load_output) begin
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  // data loads only with a beat to send, so that out_tlast is never unknown after reset
  always_ff @(posedge clk) begin
    if (load_output & (skid_valid | pop)) begin
      out_tdata <= next_data;
      out_tuser <= next_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tlast <= 1'b0;
    end else if (load_output & (skid_valid | pop)) begin
      out_tlast <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_skid) begin
      skid_data <= buffer_data[read_pointer];
      skid_last <= buffer_last[read_pointer];
      skid_line <= buffer_line[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_sent_pulse <= 1'b0;
    end else begin
      line_sent_pulse <= out_tvalid & out_tready & out_tlast;
    end
  end

  assign voxel_empty = ~shift_valid & (count == 3'd0) & ~skid_valid & ~out_tvalid;

endmodule
