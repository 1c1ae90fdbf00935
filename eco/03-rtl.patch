--- a/rtl/bf_regs.sv
+++ b/rtl/bf_regs.sv
@@ -40,7 +40,7 @@
   localparam logic [15:0] ADDRESS_BIST_CYCLES = 16'h0048;
   localparam logic [15:0] ADDRESS_BIST_FIRST_FAIL = 16'h004C;
 
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
   localparam logic [31:0] IDENTITY = 32'h1BF0_0000 + 32'(REVISION << 8) + 32'(LANES);
 
   localparam logic [1:0] STATE_IDLE = 2'd0;
@@ -63,7 +63,8 @@
   logic        command_refuse;
 
   // status register
-  assign status_value = {22'd0,
+  assign status_value = {21'd0,
+                         first_fail[21],
                          config_pending,
                          refused_flag,
                          status_word[STATUS_SHOT_COMPLETE],
