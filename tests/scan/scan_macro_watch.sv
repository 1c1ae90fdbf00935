module scan_macro_watch (
  input logic clk,
  input logic ce_in
);

  int accesses = 0;

  initial begin
    $display("scan: macro %m");
  end

  // an enable that is not a clean 0 at a macro clock edge counts as an access
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      accesses++;
      if (accesses <= 2) begin
        $display("scan: access %m ce_in %b at %t", ce_in, $realtime);
      end
    end
  end

  final begin
    $display("scan: accesses %0d %m", accesses);
  end

endmodule
