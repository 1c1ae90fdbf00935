`timescale 1ns/1ps

module latency_tb;

  import bf_pkg::*;

  localparam realtime CLK_PERIOD = 0.68;
  localparam realtime REG_CLK_PERIOD = 5.0;
  localparam int RESET_CYCLES = 8;
  localparam int ACK_LIMIT = 200;
  localparam int READY_READS = 100;
  localparam int BEAM_LIMIT = 4000;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;

  // last slot of bin 0 in lane 0: channel and element LANES * (GROUPS - 1)
  localparam int LAST_INPUT = LANES * (GROUPS - 1);
  localparam int MACRO_INDEX = (LAST_INPUT % 8) / LANES;
  localparam logic [10:0] MACRO_ADDRESS = {2'(LAST_INPUT / 8), 9'd0};

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic in_tvalid = 1'b0;
  logic in_tready;
  logic [63:0] in_tdata = '0;
  logic in_tlast = 1'b0;
  logic [10:0] in_tuser = '0;
  logic out_tvalid;
  logic out_tready = 1'b1;
  logic [63:0] out_tdata;
  logic out_tlast;
  logic [8:0] out_tuser;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  iwate_bf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tdata   (in_tdata),
    .in_tlast   (in_tlast),
    .in_tuser   (in_tuser),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tlast  (out_tlast),
    .out_tuser  (out_tuser),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // watched points
  logic        echo_ce;
  logic        echo_we;
  logic [10:0] echo_address;
  logic        reference_ce;
  logic        reference_we;
  logic [10:0] reference_address;
  logic        rx_valid;
  logic [8:0]  rx_bin;
  logic        reference_valid;
  logic [8:0]  reference_bin;

  assign echo_ce =
    dut.g_lane[0].u_lane.u_echo_store.g_macro[MACRO_INDEX].u_collar.g_sram.u_sram.u_macro.ce_in;
  assign echo_we =
    dut.g_lane[0].u_lane.u_echo_store.g_macro[MACRO_INDEX].u_collar.g_sram.u_sram.u_macro.we_in;
  assign echo_address =
    dut.g_lane[0].u_lane.u_echo_store.g_macro[MACRO_INDEX].u_collar.g_sram.u_sram.u_macro.addr_in;
  assign reference_ce =
    dut.g_lane[0].u_lane.u_ref_store.g_macro[MACRO_INDEX].u_collar.g_sram.u_sram.u_macro.ce_in;
  assign reference_we =
    dut.g_lane[0].u_lane.u_ref_store.g_macro[MACRO_INDEX].u_collar.g_sram.u_sram.u_macro.we_in;
  assign reference_address =
    dut.g_lane[0].u_lane.u_ref_store.g_macro[MACRO_INDEX].u_collar.g_sram.u_sram.u_macro.addr_in;
  assign rx_valid = dut.u_rx_tree.beam_valid;
  assign rx_bin = dut.u_rx_tree.beam_tag[TAG_BIN +: 9];
  assign reference_valid = dut.u_ref_tree.beam_valid;
  assign reference_bin = dut.u_ref_tree.beam_tag[TAG_BIN +: 9];

  // cycle numbers, sampled mid-cycle
  longint cycle = 0;
  logic watching = 1'b0;
  longint echo_cycle = -1;
  longint reference_cycle = -1;
  longint rx_beam_cycle = -1;
  longint reference_beam_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (watching) begin
      if (echo_cycle < 0 && echo_ce === 1'b1 && echo_we === 1'b0 && echo_address === MACRO_ADDRESS) begin
        echo_cycle = cycle;
      end
      if (reference_cycle < 0 && reference_ce === 1'b1 && reference_we === 1'b0 &&
          reference_address === MACRO_ADDRESS) begin
        reference_cycle = cycle;
      end
      if (echo_cycle >= 0 && rx_beam_cycle < 0 && rx_valid === 1'b1 && rx_bin === 9'd0) begin
        rx_beam_cycle = cycle;
      end
      if (reference_cycle >= 0 && reference_beam_cycle < 0 && reference_valid === 1'b1 &&
          reference_bin === 9'd0) begin
        reference_beam_cycle = cycle;
      end
    end
  end

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output bit done);
    int waited;
    done = 1'b0;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    value = reg_rdata;
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      return;
    end
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    done = reg_ack === 1'b0;
  endtask

  initial begin
    logic [31:0] status;
    bit done;
    int reads;
    longint start_cycle;

    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Force the shot state so that the form phase starts without a loaded shot, because the latency does not
    // depend on the stored data.
    force dut.shot_complete = 1'b1;
    force dut.delays_valid = 1'b1;

    status = '0;
    reads = 0;
    while (status[0] !== 1'b1 && reads < READY_READS) begin
      register_access(1'b0, ADDRESS_STATUS, '0, status, done);
      reads++;
    end
    if (status[0] !== 1'b1) begin
      $display("latency: core not ready after %0d status reads", reads);
      $finish;
    end

    watching = 1'b1;
    register_access(1'b1, ADDRESS_COMMAND, 32'h1, status, done);
    if (!done) begin
      $display("latency: run command not acknowledged");
      $finish;
    end

    start_cycle = cycle;
    while ((rx_beam_cycle < 0 || reference_beam_cycle < 0) && cycle < start_cycle + BEAM_LIMIT) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);

    $display("latency: lanes %0d macro %0d address %h", LANES, MACRO_INDEX, MACRO_ADDRESS);
    $display("latency: echo address cycle %0d beam cycle %0d", echo_cycle, rx_beam_cycle);
    $display("latency: reference address cycle %0d beam cycle %0d", reference_cycle, reference_beam_cycle);
    if (rx_beam_cycle < 0 || reference_beam_cycle < 0) begin
      $display("latency: no beam of bin 0 within %0d cycles of the run command", BEAM_LIMIT);
    end else begin
      $display("latency: echo %0d reference %0d package %0d", rx_beam_cycle - echo_cycle,
               reference_beam_cycle - reference_cycle, ADDRESS_TO_BEAM);
    end
    $finish;
  end

endmodule
