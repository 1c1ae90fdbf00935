`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD = 0.68;
  localparam realtime REG_CLK_PERIOD = 5.0;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam int ACK_LIMIT = 200;
  localparam int REPORT_LIMIT = 10;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;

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

  // unknown watch, mid-cycle in each domain
  logic core_watch = 1'b0;
  logic register_watch = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int reads_done = 0;
  int reads_tried = 0;

  always @(negedge clk) begin
    if (core_watch) begin
      samples++;
      if ($isunknown({in_tready, out_tvalid, out_tlast, scan_out})) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
          $display("xcheck: unknown at %t: in_tready %b out_tvalid %b out_tlast %b scan_out %h", $realtime,
                   in_tready, out_tvalid, out_tlast, scan_out);
        end
      end
    end
  end

  // read data counts only while it is acknowledged
  always @(negedge reg_clk) begin
    if (register_watch) begin
      samples++;
      if ($isunknown({reg_ack, scan_out}) || (reg_ack === 1'b1 && $isunknown(reg_rdata))) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
          $display("xcheck: unknown at %t: reg_ack %b reg_rdata %h scan_out %h", $realtime, reg_ack, reg_rdata,
                   scan_out);
        end
      end
    end
  end

  task automatic read_register(input logic [15:0] address);
    int waited;
    reads_tried++;
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("xcheck: no acknowledge for address %h", address);
      reg_req = 1'b0;
      return;
    end
    $display("xcheck: read %h = %h", address, reg_rdata);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack === 1'b0) begin
      reads_done++;
    end else begin
      $display("xcheck: acknowledge stuck after address %h", address);
    end
  endtask

  // both resets from time zero for the minimum pulse of their own clock
  initial begin
    $timeformat(-9, 2, " ns", 1);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_watch = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        register_watch = 1'b1;
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk);
    read_register(ADDRESS_ID);
    read_register(ADDRESS_STATUS);
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("xcheck: samples %0d unknown %0d reads %0d of %0d", samples, unknowns, reads_done, reads_tried);
    $finish;
  end

endmodule
