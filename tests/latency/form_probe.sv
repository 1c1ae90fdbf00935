// Form-phase probe: cycle stamps of the start of each form phase and of its first line, bound into the main
// bench by scripts/form_probe.sh. It measures; it checks nothing and passes or fails nothing.
//
// Edges are counted on clk and sampled mid-cycle. A register that changes on edge E is seen in the cycle after
// E and stamped E; a beat seen with out_tvalid and out_tready high in that cycle leaves on edge E + 1.
// For each form phase it prints one line:
//   FORM_PROBE last=<conditions that rose last> start=<edge> form_busy=+N in_tready_low=+N
//     first_line_last_beat=+N ready_high=<0|1> since_last_store_write=N
// and, when the phase has a second line, FORM_PROBE_SECOND start=<edge> second_line_last_beat=+N
//
// It also times the status snapshot. A snapshot is taken on the clk edge on which status_toggle changes and
// loaded on the reg_clk edge on which status_ack changes; a read takes status_word on the reg_clk edge that
// takes the request, so the oldest read of a snapshot is the one on the edge that loads the next. At the end
// of the run it prints SNAPSHOT_PROBE loads=N renewal_max=<reg_clk cycles> oldest_read=<reg_clk cycles>,
// over pairs of loads with the link up throughout.
// with every +N counted in edges from the edge on which the last start condition rose, and ready_high 1 when
// out_tready was high in every cycle from that edge to the first line's last beat.

module form_probe (
  input logic clk,
  input logic reg_clk
);

  longint cycle = 0;

  logic start_condition;
  logic run_pending;
  logic shot_complete;
  logic delays_valid;
  logic form_busy;
  logic in_tready;
  logic out_tvalid;
  logic out_tready;
  logic out_tlast;
  logic [15:0] store_writes;

  assign start_condition = iwate_bf_tb.dut.u_seq.start_condition;
  assign run_pending = iwate_bf_tb.dut.run_pending;
  assign shot_complete = iwate_bf_tb.dut.shot_complete;
  assign delays_valid = iwate_bf_tb.dut.delays_valid;
  assign form_busy = iwate_bf_tb.dut.form_busy;
  assign in_tready = iwate_bf_tb.dut.in_tready;
  assign out_tvalid = iwate_bf_tb.dut.out_tvalid;
  assign out_tready = iwate_bf_tb.dut.out_tready;
  assign out_tlast = iwate_bf_tb.dut.out_tlast;

  // writes into the echo and reference stores (the last one stores the shot's last spectrum word); the store
  // macros of a lane are 4 at C = 2 and 2 at C = 4
`define FORM_PROBE_WRITE(INDEX, LANE, STORE, MACRO) \
  assign store_writes[INDEX] = \
    iwate_bf_tb.dut.g_lane[LANE].u_lane.STORE.g_macro[MACRO].u_collar.g_sram.u_sram.u_macro.ce_in === 1'b1 && \
    iwate_bf_tb.dut.g_lane[LANE].u_lane.STORE.g_macro[MACRO].u_collar.g_sram.u_sram.u_macro.we_in === 1'b1;
`ifdef FORM_PROBE_FOUR_LANES
  `FORM_PROBE_WRITE(0, 0, u_echo_store, 0)
  `FORM_PROBE_WRITE(1, 0, u_echo_store, 1)
  `FORM_PROBE_WRITE(2, 1, u_echo_store, 0)
  `FORM_PROBE_WRITE(3, 1, u_echo_store, 1)
  `FORM_PROBE_WRITE(4, 2, u_echo_store, 0)
  `FORM_PROBE_WRITE(5, 2, u_echo_store, 1)
  `FORM_PROBE_WRITE(6, 3, u_echo_store, 0)
  `FORM_PROBE_WRITE(7, 3, u_echo_store, 1)
  `FORM_PROBE_WRITE(8, 0, u_ref_store, 0)
  `FORM_PROBE_WRITE(9, 0, u_ref_store, 1)
  `FORM_PROBE_WRITE(10, 1, u_ref_store, 0)
  `FORM_PROBE_WRITE(11, 1, u_ref_store, 1)
  `FORM_PROBE_WRITE(12, 2, u_ref_store, 0)
  `FORM_PROBE_WRITE(13, 2, u_ref_store, 1)
  `FORM_PROBE_WRITE(14, 3, u_ref_store, 0)
  `FORM_PROBE_WRITE(15, 3, u_ref_store, 1)
`else
  `FORM_PROBE_WRITE(0, 0, u_echo_store, 0)
  `FORM_PROBE_WRITE(1, 0, u_echo_store, 1)
  `FORM_PROBE_WRITE(2, 0, u_echo_store, 2)
  `FORM_PROBE_WRITE(3, 0, u_echo_store, 3)
  `FORM_PROBE_WRITE(4, 1, u_echo_store, 0)
  `FORM_PROBE_WRITE(5, 1, u_echo_store, 1)
  `FORM_PROBE_WRITE(6, 1, u_echo_store, 2)
  `FORM_PROBE_WRITE(7, 1, u_echo_store, 3)
  `FORM_PROBE_WRITE(8, 0, u_ref_store, 0)
  `FORM_PROBE_WRITE(9, 0, u_ref_store, 1)
  `FORM_PROBE_WRITE(10, 0, u_ref_store, 2)
  `FORM_PROBE_WRITE(11, 0, u_ref_store, 3)
  `FORM_PROBE_WRITE(12, 1, u_ref_store, 0)
  `FORM_PROBE_WRITE(13, 1, u_ref_store, 1)
  `FORM_PROBE_WRITE(14, 1, u_ref_store, 2)
  `FORM_PROBE_WRITE(15, 1, u_ref_store, 3)
`endif
`undef FORM_PROBE_WRITE

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic   watching = 1'b0;
  logic   start_previous = 1'b0;
  logic   run_previous = 1'b0;
  logic   complete_previous = 1'b0;
  logic   delays_previous = 1'b0;
  logic   busy_previous = 1'b0;
  logic   ready_previous = 1'b0;
  longint last_write = -1;
  longint start_edge = 0;
  longint busy_edge = -1;
  longint ready_low_edge = -1;
  longint line_edges [2];
  int     lines_seen = 0;
  logic   ready_high = 1'b1;
  string  last;
  longint since_write;

  always @(negedge clk) begin
    if (|store_writes) begin
      last_write = cycle;
    end
    if (start_condition === 1'b1 && start_previous !== 1'b1 && form_busy !== 1'b1) begin
      last = "";
      if (run_pending === 1'b1 && run_previous !== 1'b1) last = {last, "run_pending,"};
      if (shot_complete === 1'b1 && complete_previous !== 1'b1) last = {last, "shot_complete,"};
      if (delays_valid === 1'b1 && delays_previous !== 1'b1) last = {last, "delays_valid,"};
      if (last == "") last = "bist_or_form_end,";
      watching = 1'b1;
      start_edge = cycle;
      since_write = last_write < 0 ? -1 : cycle - last_write;
      busy_edge = -1;
      ready_low_edge = -1;
      lines_seen = 0;
      ready_high = 1'b1;
    end
    if (watching) begin
      if (out_tready !== 1'b1 && lines_seen == 0) begin
        ready_high = 1'b0;
      end
      if (busy_edge < 0 && form_busy === 1'b1 && busy_previous !== 1'b1) begin
        busy_edge = cycle;
      end
      if (ready_low_edge < 0 && in_tready !== 1'b1 && ready_previous === 1'b1) begin
        ready_low_edge = cycle;
      end
      if (out_tvalid === 1'b1 && out_tready === 1'b1 && out_tlast === 1'b1) begin
        line_edges[lines_seen] = cycle + 1;
        lines_seen++;
        if (lines_seen == 1) begin
          $display("FORM_PROBE last=%s start=%0d form_busy=+%0d in_tready_low=+%0d first_line_last_beat=+%0d ready_high=%0d since_last_store_write=%0d",
                   last.substr(0, last.len() - 2), start_edge, busy_edge - start_edge,
                   ready_low_edge < 0 ? -1 : ready_low_edge - start_edge, line_edges[0] - start_edge, ready_high,
                   since_write);
        end else begin
          $display("FORM_PROBE_SECOND start=%0d second_line_last_beat=+%0d", start_edge, line_edges[1] - start_edge);
          watching = 1'b0;
        end
      end
    end
    start_previous = start_condition;
    run_previous = run_pending;
    complete_previous = shot_complete;
    delays_previous = delays_valid;
    busy_previous = form_busy;
    ready_previous = in_tready;
  end

  // status snapshot
  realtime clk_edge_time = 0;
  realtime reg_edge_time = 0;
  realtime capture_times [$];
  realtime load_time = -1;
  realtime load_capture_time = -1;
  realtime renewal_max = 0;
  realtime oldest_read = 0;
  realtime reg_period = 0;
  longint  loads = 0;
  logic    toggle_previous = 1'b0;
  logic    ack_previous = 1'b0;

  always @(posedge clk) clk_edge_time = $realtime;

  always @(posedge reg_clk) begin
    if (reg_edge_time > 0) reg_period = $realtime - reg_edge_time;
    reg_edge_time = $realtime;
  end

  always @(negedge clk) begin
    if (iwate_bf_tb.dut.u_reg_sync.core_link !== 1'b1) begin
      capture_times.delete();
    end else if (iwate_bf_tb.dut.u_reg_sync.status_toggle !== toggle_previous) begin
      capture_times.push_back(clk_edge_time);
    end
    toggle_previous = iwate_bf_tb.dut.u_reg_sync.status_toggle;
  end

  always @(negedge reg_clk) begin
    if (iwate_bf_tb.dut.u_reg_sync.reg_link !== 1'b1) begin
      load_time = -1;
    end else if (iwate_bf_tb.dut.u_reg_sync.status_ack !== ack_previous && capture_times.size() > 0) begin
      if (load_time >= 0) begin
        loads++;
        if (reg_edge_time - load_time > renewal_max) renewal_max = reg_edge_time - load_time;
        if (reg_edge_time - load_capture_time > oldest_read) oldest_read = reg_edge_time - load_capture_time;
      end
      load_time = reg_edge_time;
      load_capture_time = capture_times.pop_front();
    end
    ack_previous = iwate_bf_tb.dut.u_reg_sync.status_ack;
  end

  final begin
    $display("SNAPSHOT_PROBE loads=%0d renewal_max=%.3f oldest_read=%.3f", loads, renewal_max / reg_period,
             oldest_read / reg_period);
  end

endmodule

bind iwate_bf_tb form_probe u_form_probe (.clk(clk), .reg_clk(reg_clk));
