module voxel_out_formal (
  input logic        clk,
  input logic        rst_n_pin,
  input logic        voxel_valid,
  input logic [15:0] voxel0_i,
  input logic [15:0] voxel0_q,
  input logic [15:0] voxel1_i,
  input logic [15:0] voxel1_q,
  input logic        voxel_last,
  input logic [8:0]  voxel_line,
  input logic        out_tready,
  input logic        pick
);

  localparam int DEPTH = 4;

  logic        rst;
  logic        rst_early;
  logic        voxel_ready;
  logic        out_tvalid;
  logic [63:0] out_tdata;
  logic        out_tlast;
  logic [8:0]  out_tuser;
  logic        voxel_empty;
  logic        line_sent_pulse;
  logic        sat_voxel_pulse;

  bf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .test_mode (1'b0),
    .rst       (rst),
    .rst_early (rst_early)
  );

  // 16-bit samples with no shift pass the scaling unchanged, so every beat carries its own input as a tag.
  // The scaling itself is left to the unit bench, because its shifters multiply the solver's work.
  bf_voxel_out dut (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .shot_shift      (5'd0),
    .voxel_valid     (voxel_valid),
    .voxel0_i        (32'($signed(voxel0_i))),
    .voxel0_q        (32'($signed(voxel0_q))),
    .voxel1_i        (32'($signed(voxel1_i))),
    .voxel1_q        (32'($signed(voxel1_q))),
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

  // the pin is low for the first four edges, so every register has been reset once when the checks start
  logic [2:0] cycle = '0;
  logic       checking;

  assign checking = (cycle == 3'd4);

  always_ff @(posedge clk) begin
    if (!checking) begin
      cycle <= cycle + 3'd1;
    end
  end

  always_comb begin
    if (!checking) begin
      assume (!rst_n_pin);
    end
  end

  // beats in flight, and one beat that the solver picks, followed to the port
  logic        accept;
  logic        handshake;
  logic [2:0]  in_flight;
  logic        tracking;
  logic [2:0]  ahead;
  logic [63:0] tracked_data;
  logic        tracked_last;
  logic [8:0]  tracked_line;
  logic        tracked_out;

  assign accept = voxel_valid & voxel_ready;
  assign handshake = out_tvalid & out_tready;
  assign tracked_out = tracking & handshake & (ahead == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      tracking <= 1'b0;
    end else begin
      in_flight <= in_flight + 3'(accept) - 3'(handshake);
      if (tracking) begin
        if (handshake) begin
          ahead <= ahead - 3'd1;
          tracking <= (ahead != 3'd0);
        end
      end else if (accept && pick) begin
        tracking <= 1'b1;
        ahead <= in_flight - 3'(handshake);
        tracked_data <= {voxel1_q, voxel1_i, voxel0_q, voxel0_i};
        tracked_last <= voxel_last;
        tracked_line <= voxel_line;
      end
    end
  end

  // the previous edge
  logic        stalled;
  logic        offer_due;
  logic        early_reset_seen;
  logic [63:0] stalled_data;
  logic        stalled_last;
  logic [8:0]  stalled_line;

  always_ff @(posedge clk) begin
    stalled <= out_tvalid & ~out_tready & ~rst & ~rst_early;
    offer_due <= ~out_tvalid & (dut.count != 3'd0) & ~rst & ~rst_early;
    early_reset_seen <= rst_early;
    stalled_data <= out_tdata;
    stalled_last <= out_tlast;
    stalled_line <= out_tuser;
  end

  logic [2:0] held;

  assign held = 3'(dut.shift_valid) + dut.count + 3'(dut.skid_valid) + 3'(out_tvalid);

  // where the picked beat is: the output registers, the skid register, the buffer from its read pointer,
  // then the shift stage. Its content is checked there on every cycle, and that check and the count bounds
  // let the proof close by induction instead of stopping at the depth.
  logic [2:0]  before_buffer;
  logic [2:0]  slot;
  logic [63:0] found_data;
  logic        found_last;
  logic [8:0]  found_line;

  assign before_buffer = 3'(out_tvalid) + 3'(dut.skid_valid);
  assign slot = ahead - before_buffer;

  always_comb begin
    if (out_tvalid && ahead == 3'd0) begin
      found_data = out_tdata;
      found_last = out_tlast;
      found_line = out_tuser;
    end else if (dut.skid_valid && ahead == 3'(out_tvalid)) begin
      found_data = dut.skid_data;
      found_last = dut.skid_last;
      found_line = dut.skid_line;
    end else if (ahead < before_buffer + dut.count) begin
      found_data = dut.buffer_data[dut.read_pointer + slot[1:0]];
      found_last = dut.buffer_last[dut.read_pointer + slot[1:0]];
      found_line = dut.buffer_line[dut.read_pointer + slot[1:0]];
    end else begin
      found_data = {dut.voxel[3], dut.voxel[2], dut.voxel[1], dut.voxel[0]};
      found_last = dut.shift_last;
      found_line = dut.shift_line;
    end
  end

  always_comb begin
    if (checking) begin
      // stream rules
      if (stalled) begin
        assert (out_tvalid);
        assert (out_tdata == stalled_data && out_tlast == stalled_last && out_tuser == stalled_line);
      end
      if (offer_due) begin
        assert (out_tvalid);
      end
      if (dut.skid_valid && !early_reset_seen) begin
        assert (out_tvalid);
      end
      if (rst) begin
        assert (!out_tvalid);
      end
      if (early_reset_seen) begin
        assert (rst);
      end

      // buffer count
      assert (dut.count <= 3'(DEPTH));
      assert (dut.count == 3'(DEPTH) ? dut.write_pointer == dut.read_pointer
                                     : dut.count == 3'(2'(dut.write_pointer - dut.read_pointer)));
      assert (3'(dut.shift_valid) + dut.count <= 3'(DEPTH));
      if (voxel_ready) begin
        assert (3'(dut.shift_valid) + dut.count < 3'(DEPTH));
      end
      // the early reset clears out_tvalid an edge before the reset clears the rest and the beats in flight
      if (!early_reset_seen) begin
        assert (held == in_flight);
        assert (voxel_empty == (in_flight == 3'd0));
      end

      // beat order: the picked beat leaves after exactly the beats ahead of it, unchanged
      if (handshake) begin
        assert (in_flight != 3'd0);
      end
      if (tracking) begin
        assert (ahead < in_flight);
      end
      if (tracking && !early_reset_seen) begin
        assert (found_data == tracked_data && found_last == tracked_last && found_line == tracked_line);
      end
      if (tracked_out) begin
        assert (out_tdata == tracked_data);
        assert (out_tlast == tracked_last);
        assert (out_tuser == tracked_line);
      end
    end
  end

  // reach of the depth
  always_comb begin
    if (checking) begin
      cover (dut.count == 3'(DEPTH) && dut.skid_valid && out_tvalid);
      cover (out_tvalid && !out_tready && out_tlast && dut.skid_valid && !dut.skid_last);
      cover (tracked_out && in_flight == 3'd6);
      cover (rst && early_reset_seen && in_flight != 3'd0);
    end
  end

endmodule
