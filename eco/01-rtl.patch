--- a/rtl/bf_mbist.sv
+++ b/rtl/bf_mbist.sv
@@ -8,7 +8,8 @@
   input  logic [39:0] bist_fail_in,
   output logic [39:0] bist_result,
   output logic        bist_done,
-  output logic [16:0] bist_cycles
+  output logic [16:0] bist_cycles,
+  output logic [21:0] bist_first_fail
 );
 
   import bf_pkg::*;
@@ -17,6 +18,12 @@
   localparam int DRAIN_CYCLES = 16;
   localparam int LAST_ELEMENT = 5;
 
+  // a read's fail flag is registered here six cycles after the sequencer issues it: bus register, unit entry
+  // register, macro, partial compare, sticky flag and the flag register below. Every collar has the same depth,
+  // so the 40 flags of one read arrive together.
+  localparam int ROUND_TRIP = 6;
+  localparam int MARCH_FIRST_CYCLE = BIST_SETTLE + 1;
+
   typedef enum logic [2:0] {
     PHASE_IDLE,
     PHASE_SETTLE,
@@ -185,6 +192,153 @@
     end
   end
 
+  // first failing read, decoded from the cycle count since every march cycle issues one operation. Each
+  // background takes ten blocks of 2,048 operations: element 0, two blocks each for elements 1 to 4 (a read and a
+  // write a word), and element 5.
+  logic [10:0] fail_step;
+  logic        fail_step_last;
+  logic [3:0]  fail_block;
+  logic        fail_checker;
+  logic [2:0]  fail_element;
+  logic [10:0] fail_address;
+
+  // the cycle count less the cycles ahead of the march and the round trip, kept as a count of its own in steps,
+  // blocks of 2,048 steps and backgrounds of ten blocks, so that the record needs no subtraction. It starts ten
+  // steps before the first operation, in the last block of the checkerboard, and the block steps on a flag set
+  // one cycle ahead, so no carry runs the width.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fail_step <= '0;
+      fail_step_last <= 1'b0;
+      fail_block <= '0;
+      fail_checker <= 1'b0;
+    end else if (bist_start & (phase == PHASE_IDLE)) begin
+      fail_step <= 11'(2048 + 1 - MARCH_FIRST_CYCLE - ROUND_TRIP);
+      fail_step_last <= 1'b0;
+      fail_block <= 4'd9;
+      fail_checker <= 1'b1;
+    end else if (bist_running) begin
+      fail_step <= fail_step + 11'd1;
+      fail_step_last <= fail_step == 11'd2046;
+      if (fail_step_last) begin
+        fail_block <= (fail_block == 4'd9) ? 4'd0 : fail_block + 4'd1;
+        if (fail_block == 4'd9) begin
+          fail_checker <= ~fail_checker;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    case (fail_block)
+      4'd0: fail_element = 3'd0;
+      4'd1, 4'd2: fail_element = 3'd1;
+      4'd3, 4'd4: fail_element = 3'd2;
+      4'd5, 4'd6: fail_element = 3'd3;
+      4'd7, 4'd8: fail_element = 3'd4;
+      default: fail_element = 3'd5;
+    endcase
+  end
+
+  // elements 1 and 2 go up a word every two operations and elements 3 and 4 down
+  always_comb begin
+    case (fail_element)
+      3'd0, 3'd5: fail_address = fail_step;
+      3'd1, 3'd2: fail_address = {~fail_block[0], fail_step[10:1]};
+      default: fail_address = {fail_block[0], ~fail_step[10:1]};
+    endcase
+  end
+
+  // lowest failing macro, by groups of eight; the flags come from all over the die, so they are registered
+  // before the encoder
+  localparam int GROUP = 8;
+  localparam int GROUPS = BIST_MACROS / GROUP;
+
+  logic [BIST_MACROS-1:0] fail_flags;
+  logic [GROUPS-1:0]      group_fail;
+  logic [2:0]             group_low [GROUPS];
+  logic                   fail_any;
+  logic [5:0]             fail_macro;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fail_flags <= '0;
+    end else begin
+      fail_flags <= bist_fail_in;
+    end
+  end
+
+  always_comb begin
+    for (int group = 0; group < GROUPS; group++) begin
+      group_fail[group] = |fail_flags[group*GROUP +: GROUP];
+      group_low[group] = '0;
+      for (int bit_index = GROUP - 1; bit_index >= 0; bit_index--) begin
+        if (fail_flags[group*GROUP + bit_index]) begin
+          group_low[group] = 3'(bit_index);
+        end
+      end
+    end
+  end
+
+  assign fail_any = |group_fail;
+
+  always_comb begin
+    fail_macro = '0;
+    for (int group = GROUPS - 1; group >= 0; group--) begin
+      if (group_fail[group]) begin
+        fail_macro = 6'(group * GROUP) + 6'(group_low[group]);
+      end
+    end
+  end
+
+  // the encoder and the decode are registered before the record; flags are cleared while the march settles,
+  // so any flag seen from the first march cycle on is this run's
+  logic        seen_watch;
+  logic        seen_any;
+  logic [5:0]  seen_macro;
+  logic [14:0] seen_read;
+  logic        first_valid;
+  logic [20:0] first_record;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      seen_watch <= 1'b0;
+      seen_any <= 1'b0;
+    end else begin
+      seen_watch <= (phase == PHASE_MARCH) | (phase == PHASE_DRAIN);
+      seen_any <= fail_any;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    seen_macro <= fail_macro;
+    seen_read <= {fail_checker, fail_element, fail_address};
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      first_valid <= 1'b0;
+    end else if (bist_start & (phase == PHASE_IDLE)) begin
+      first_valid <= 1'b0;
+    end else if (seen_watch & seen_any) begin
+      first_valid <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (seen_watch & seen_any & ~first_valid) begin
+      first_record <= {seen_macro, seen_read};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      bist_first_fail <= '0;
+    end else if (capture) begin
+      bist_first_fail <= first_valid ? {1'b1, first_record} : '0;
+    end
+  end
+
   // settle check on the bus
   logic       select_last;
   logic [2:0] select_age_q;
--- a/rtl/bf_pkg.sv
+++ b/rtl/bf_pkg.sv
@@ -53,6 +53,10 @@
   localparam int STATUS_LINES_DONE = 103;
   localparam int STATUS_BIST_RESULT = 119;
   localparam int STATUS_BIST_CYCLES = 159;
-  localparam int STATUS_BITS = 176;
+  localparam int STATUS_BIST_FIRST = 176;
+  localparam int STATUS_BITS = 198;
+
+  // first failing read of a BIST run: valid, macro, background, element, address
+  localparam int BIST_FIRST_BITS = 22;
 
 endpackage
--- a/rtl/bf_regs.sv
+++ b/rtl/bf_regs.sv
@@ -38,8 +38,10 @@
   localparam logic [15:0] ADDRESS_BIST_FAIL_LO = 16'h0040;
   localparam logic [15:0] ADDRESS_BIST_FAIL_HI = 16'h0044;
   localparam logic [15:0] ADDRESS_BIST_CYCLES = 16'h0048;
+  localparam logic [15:0] ADDRESS_BIST_FIRST_FAIL = 16'h004C;
 
-  localparam logic [31:0] IDENTITY = 32'h1BF0_0000 + 32'(LANES);
+  localparam int REVISION = 1;
+  localparam logic [31:0] IDENTITY = 32'h1BF0_0000 + 32'(REVISION << 8) + 32'(LANES);
 
   localparam logic [1:0] STATE_IDLE = 2'd0;
   localparam logic [1:0] STATE_COMMAND = 2'd1;
@@ -54,6 +56,7 @@
   logic [8:0]  line_last;
   logic [31:0] status_value;
   logic [31:0] read_value;
+  logic [BIST_FIRST_BITS-1:0] first_fail;
   logic        access;
   logic        write_command;
   logic        command_send;
@@ -73,6 +76,8 @@
                          core_ready};
 
   // read multiplexer
+  assign first_fail = status_word[STATUS_BIST_FIRST +: BIST_FIRST_BITS];
+
   always_comb begin
     case (reg_addr)
       ADDRESS_ID: read_value = IDENTITY;
@@ -91,6 +96,8 @@
       ADDRESS_BIST_FAIL_LO: read_value = status_word[STATUS_BIST_RESULT +: 32];
       ADDRESS_BIST_FAIL_HI: read_value = {24'd0, status_word[STATUS_BIST_RESULT + 32 +: 8]};
       ADDRESS_BIST_CYCLES: read_value = {15'd0, status_word[STATUS_BIST_CYCLES +: 17]};
+      ADDRESS_BIST_FIRST_FAIL: read_value = {first_fail[21], 1'b0, first_fail[20:15], 3'd0, first_fail[14:11], 6'd0,
+                                             first_fail[10:0]};
       default: read_value = 32'd0;
     endcase
   end
--- a/rtl/iwate_bf.sv
+++ b/rtl/iwate_bf.sv
@@ -170,6 +170,7 @@
   logic [BIST_MACROS-1:0]   bist_result;
   logic                     bist_done;
   logic [16:0]              bist_cycles;
+  logic [BIST_FIRST_BITS-1:0] bist_first_fail;
 
   // counters and status
   logic [15:0]            lost_shots;
@@ -460,7 +461,8 @@
     .bist_fail_in    (bist_fail_in),
     .bist_result     (bist_result),
     .bist_done       (bist_done),
-    .bist_cycles     (bist_cycles)
+    .bist_cycles     (bist_cycles),
+    .bist_first_fail (bist_first_fail)
   );
 
   // event counters
@@ -501,6 +503,7 @@
   assign core_status[STATUS_LINES_DONE +: 16] = lines_done;
   assign core_status[STATUS_BIST_RESULT +: BIST_MACROS] = bist_result;
   assign core_status[STATUS_BIST_CYCLES +: 17] = bist_cycles;
+  assign core_status[STATUS_BIST_FIRST +: BIST_FIRST_BITS] = bist_first_fail;
 
   // register port and crossings
   bf_regs u_regs (
