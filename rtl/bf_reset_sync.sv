module bf_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst,
  output logic rst_early
);

  logic stage1;
  logic stage2;
  logic stage3;

  // two-stage synchronizer, then one register so that the handshake outputs can see the reset a cycle early
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_pin;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // test mode bypass
  assign rst_early = test_mode ? ~rst_n_pin : stage2;
  assign rst = test_mode ? ~rst_n_pin : stage3;

endmodule
