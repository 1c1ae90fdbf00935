module bf_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst,
  output logic rst_early
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_pin;
    stage2 <= stage1;
  end

  // test mode bypass
  assign rst_early = test_mode ? ~rst_n_pin : stage1;
  assign rst = test_mode ? ~rst_n_pin : stage2;

endmodule
