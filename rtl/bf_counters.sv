module bf_counters
  import bf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clear_command,
  input  logic        lost_shot_pulse,
  input  logic        parity_error_pulse,
  input  logic        sat_fft_pulse,
  input  logic        sat_match_pulse,
  input  logic        sat_ifft_pulse,
  input  logic        sat_voxel_pulse,
  input  logic        line_sent_pulse,
  output logic [15:0] lost_shots,
  output logic [15:0] parity_errors,
  output logic [15:0] sat_fft,
  output logic [15:0] sat_match,
  output logic [15:0] sat_ifft,
  output logic [15:0] sat_voxel,
  output logic [15:0] lines_done
);

  localparam int COUNTERS = 7;

  logic                clear;
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] events_seen;
  logic [15:0]         count [COUNTERS];

  assign events = {line_sent_pulse, sat_voxel_pulse, sat_ifft_pulse, sat_match_pulse, sat_fft_pulse,
                   parity_error_pulse, lost_shot_pulse};

  // event registers
  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= 1'b0;
      events_seen <= '0;
    end else begin
      clear <= clear_command;
      events_seen <= events;
    end
  end

  // saturating event counters
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst | clear) begin
        count[index] <= 16'd0;
      end else if (events_seen[index] & ~(&count[index])) begin
        count[index] <= count[index] + 16'd1;
      end
    end
  end

  assign lost_shots = count[0];
  assign parity_errors = count[1];
  assign sat_fft = count[2];
  assign sat_match = count[3];
  assign sat_ifft = count[4];
  assign sat_voxel = count[5];
  assign lines_done = count[6];

endmodule
