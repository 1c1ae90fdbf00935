module bf_link (
  input  logic clk,
  input  logic rst,
  input  logic far_up,
  input  logic far_saw_down,
  output logic up,
  output logic saw_down,
  output logic link
);

  logic       far_up_sync;
  logic       far_saw_down_sync;
  logic [1:0] settle;

  bf_sync2 u_sync_up (
    .clk (clk),
    .d   (far_up),
    .q   (far_up_sync)
  );

  bf_sync2 u_sync_saw_down (
    .clk (clk),
    .d   (far_saw_down),
    .q   (far_saw_down_sync)
  );

  // link state
  // after its reset a side stays down until the far side has reported for four cycles in a row that it
  // saw this side down and cleared its crossings, which outlasts a report of an earlier reset still in a
  // synchronizer and lets the other crossing synchronizers settle to their cleared values
  always_ff @(posedge clk) begin
    if (rst) begin
      up <= 1'b0;
      settle <= 2'd0;
    end else if (~up) begin
      if (far_saw_down_sync) begin
        settle <= settle + 2'd1;
        if (settle == 2'd3) begin
          up <= 1'b1;
        end
      end else begin
        settle <= 2'd0;
      end
    end
  end

  // saw_down rises one edge after link falls, when the crossings have been cleared
  always_ff @(posedge clk) begin
    if (rst) begin
      saw_down <= 1'b0;
      link <= 1'b0;
    end else begin
      saw_down <= ~far_up_sync & ~link;
      link <= up & far_up_sync;
    end
  end

endmodule
