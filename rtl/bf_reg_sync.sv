module bf_reg_sync
  import bf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   reg_clk,
  input  logic                   reg_rst,
  input  logic [32:0]            config_word,
  input  logic                   config_written,
  output logic                   config_pending,
  input  logic                   command_valid,
  input  logic [2:0]             command_bits,
  output logic                   command_accept,
  output logic                   command_done,
  output logic                   command_refused,
  output logic                   core_ready,
  output logic [STATUS_BITS-1:0] status_word,
  output logic [9:0]             cfg_k0,
  output logic [4:0]             cfg_shift,
  output logic [8:0]             cfg_first,
  output logic [8:0]             cfg_last,
  output logic                   run_command,
  output logic                   bist_start,
  output logic                   clear_command,
  input  logic                   bist_allowed,
  input  logic                   bist_running,
  input  logic [STATUS_BITS-1:0] core_status
);

  localparam int COMMAND_RUN = 0;
  localparam int COMMAND_BIST = 1;
  localparam int COMMAND_CLEAR = 2;

  logic                   core_up;
  logic                   core_saw_down;
  logic                   core_link;
  logic                   reg_up;
  logic                   reg_saw_down;
  logic                   reg_link;

  logic                   command_active;
  logic                   command_start;
  logic                   command_refuse;
  logic                   command_idle;
  logic                   command_pending;
  logic                   command_finished;
  logic                   command_lost;
  logic                   command_result;
  logic                   command_take;
  logic [2:0]             command_word;
  logic                   bist_grant;

  logic                   config_dirty;
  logic                   config_start;
  logic                   config_idle;
  logic                   config_busy;
  logic                   config_take;
  logic [32:0]            config_shadow_word;

  logic                   status_toggle;
  logic                   status_toggle_sync;
  logic                   status_ack;
  logic                   status_ack_sync;
  logic [STATUS_BITS-1:0] status_snapshot;

  // link handshake
  bf_link u_core_link (
    .clk          (clk),
    .rst          (rst),
    .far_up       (reg_up),
    .far_saw_down (reg_saw_down),
    .up           (core_up),
    .saw_down     (core_saw_down),
    .link         (core_link)
  );

  bf_link u_reg_link (
    .clk          (reg_clk),
    .rst          (reg_rst),
    .far_up       (core_up),
    .far_saw_down (core_saw_down),
    .up           (reg_up),
    .saw_down     (reg_saw_down),
    .link         (reg_link)
  );

  assign core_ready = reg_link;

  // commands
  bf_handshake #(
    .WIDTH        (3),
    .RESULT_WIDTH (1)
  ) u_command (
    .source_clk         (reg_clk),
    .source_rst         (reg_rst),
    .source_link        (reg_link),
    .source_start       (command_start),
    .source_word        (command_bits),
    .source_idle        (command_idle),
    .source_pending     (command_pending),
    .source_done        (command_finished),
    .source_lost        (command_lost),
    .source_result      (command_result),
    .destination_clk    (clk),
    .destination_rst    (rst),
    .destination_link   (core_link),
    .destination_take   (command_take),
    .destination_word   (command_word),
    .destination_result (command_word[COMMAND_BIST] & ~bist_grant)
  );

  // a command is accepted once its result is back, so a STATUS read after the write already shows a
  // refusal, and a command that finds the link down is refused at once
  assign command_start = command_valid & ~command_active & reg_link & command_idle;
  assign command_refuse = command_valid & ~command_active & ~reg_link;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      command_active <= 1'b0;
      command_accept <= 1'b0;
      command_done <= 1'b0;
      command_refused <= 1'b0;
    end else begin
      command_accept <= command_refuse | command_finished | command_lost;
      command_done <= command_finished;
      command_refused <= command_refuse | command_lost | (command_finished & command_result);
      if (~command_valid) begin
        command_active <= 1'b0;
      end else if (command_start | command_refuse) begin
        command_active <= 1'b1;
      end
    end
  end

  assign bist_grant = command_word[COMMAND_BIST] & bist_allowed & ~bist_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_command <= 1'b0;
      bist_start <= 1'b0;
      clear_command <= 1'b0;
    end else begin
      run_command <= command_take & command_word[COMMAND_RUN];
      bist_start <= command_take & bist_grant;
      clear_command <= command_take & command_word[COMMAND_CLEAR];
    end
  end

  // configuration
  // the word is sent again after every link up because either reset may have cleared one side
  bf_handshake #(
    .WIDTH        (33),
    .RESULT_WIDTH (1)
  ) u_config (
    .source_clk         (reg_clk),
    .source_rst         (reg_rst),
    .source_link        (reg_link),
    .source_start       (config_start),
    .source_word        (config_word),
    .source_idle        (config_idle),
    .source_pending     (config_busy),
    .source_done        (),
    .source_lost        (),
    .source_result      (),
    .destination_clk    (clk),
    .destination_rst    (rst),
    .destination_link   (core_link),
    .destination_take   (config_take),
    .destination_word   (config_shadow_word),
    .destination_result (1'b0)
  );

  assign config_start = config_dirty & reg_link & config_idle;
  assign config_pending = config_dirty | config_busy;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= ~reg_link | config_written | (config_dirty & ~config_start);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_k0 <= 10'd0;
      cfg_shift <= 5'd0;
      cfg_first <= 9'd0;
      cfg_last <= 9'd511;
    end else if (config_take) begin
      cfg_k0 <= config_shadow_word[9:0];
      cfg_shift <= config_shadow_word[14:10];
      cfg_first <= config_shadow_word[23:15];
      cfg_last <= config_shadow_word[32:24];
    end
  end

  // status snapshot
  bf_sync2 u_sync_status_ack (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  bf_sync2 u_sync_status_toggle (
    .clk (reg_clk),
    .d   (status_toggle),
    .q   (status_toggle_sync)
  );

  // the snapshot keeps its value through a core reset, so a capture that the register side makes before
  // it sees the link fall still reads a stable word
  always_ff @(posedge clk) begin
    if (rst) begin
      status_toggle <= 1'b0;
    end else if (~core_link) begin
      status_toggle <= 1'b0;
    end else if (status_toggle == status_ack_sync) begin
      status_toggle <= ~status_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (core_link & (status_toggle == status_ack_sync)) begin
      status_snapshot <= core_status;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      status_ack <= 1'b0;
      status_word <= '0;
    end else if (~reg_link) begin
      status_ack <= 1'b0;
      status_word <= '0;
    end else if (status_toggle_sync != status_ack) begin
      status_ack <= status_toggle_sync;
      status_word <= status_snapshot;
    end
  end

  // snapshot held while a transfer is pending
  logic                   status_pending;
  logic                   status_pending_previous;
  logic [STATUS_BITS-1:0] status_snapshot_previous;
  logic                   reg_link_previous;

  assign status_pending = status_toggle != status_ack_sync;

  always_ff @(posedge clk) begin
    status_pending_previous <= status_pending;
    status_snapshot_previous <= status_snapshot;
    if (!rst && status_pending && status_pending_previous) begin
      assert (status_snapshot == status_snapshot_previous)
        else $error("status snapshot changed during a transfer");
    end
  end

  // no command survives a link loss
  always_ff @(posedge reg_clk) begin
    reg_link_previous <= reg_link;
    if (!reg_rst && !reg_link_previous) begin
      assert (!command_pending)
        else $error("command request while the link is down");
    end
  end

endmodule
