`timescale 1ns/1ps

module scan_tb;

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int MAX_CYCLES = 1 << 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic in_tvalid = 1'b0;
  logic in_tready;
  logic [63:0] in_tdata = '0;
  logic in_tlast = 1'b0;
  logic [10:0] in_tuser = '0;
  logic out_tvalid;
  logic out_tready = 1'b0;
  logic [63:0] out_tdata;
  logic out_tlast;
  logic [8:0] out_tuser;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // both clocks shift together; lockup latches cover the crossing between them
  always #(SHIFT_PERIOD / 2) clk = ~clk;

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
    .reg_clk    (clk),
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

  bind fakeram7_2048x39 scan_macro_watch u_scan_watch (.clk(clk), .ce_in(ce_in));
  bind fakeram7_256x256 scan_macro_watch u_scan_watch (.clk(clk), .ce_in(ce_in));
  bind fakeram_256x64 scan_macro_watch u_scan_watch (.clk(clk), .ce_in(ce_in));
  bind fakeram7_128x64 scan_macro_watch u_scan_watch (.clk(clk), .ce_in(ce_in));

  logic [31:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  int cycles;

  // scan_out is read mid-cycle before the next scan_in goes on
  initial begin
    $timeformat(-9, 1, " ns", 1);
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan: no stimulus given");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan: %0d cycles exceed the stimulus memory", cycles);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      $display("scan: out %0d %b", t, scan_out);
      scan_in = stimulus[t];
    end
    @(negedge clk);
    $display("scan: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
