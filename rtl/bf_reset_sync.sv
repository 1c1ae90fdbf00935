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
  logic pin_reset;
  logic test_mode_n;

  // two-stage synchronizer, then one register so that the handshake outputs can see the reset a cycle early
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_pin;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // test mode bypass. It is built from library cells because synthesis otherwise merges the select into
  // the logic that reads the reset and leaves the raw pin on registers past the synchronizer.
  assign pin_reset = ~rst_n_pin;
  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (test_mode_n),
    .B2 (stage3),
    .Y  (rst)
  );

  AO22x1_ASAP7_75t_R u_early_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_early)
  );

endmodule
