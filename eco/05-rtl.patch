--- a/rtl/bf_voxel_out.sv
+++ b/rtl/bf_voxel_out.sv
@@ -112,15 +112,10 @@
   logic [1:0]             read_pointer;
   logic [2:0]             count;
   logic                   pop;
-  logic                   load_output;
   logic                   skid_valid;
   logic                   skid_last;
   logic [63:0]            skid_data;
   logic [8:0]             skid_line;
-  logic                   load_skid;
-  logic [63:0]            next_data;
-  logic                   next_last;
-  logic [8:0]             next_line;
 
   // the buffer pops into the output stage whenever its skid register is free, so neither the pointers nor
   // the count see out_tready
@@ -160,63 +155,89 @@
     end
   end
 
-  // output stage: the output registers and one skid register. out_tready meets only their load enables,
-  // and the value that each one loads is ready a cycle ahead.
+  // output stage: the output registers and one skid register. Each register that out_tready decides
+  // chooses between two values formed from registers a cycle ahead, one for out_tready high (take) and one
+  // for low (hold). The resets are folded into both, so the port meets one gate, and one shared inverter
+  // for its complement.
+  logic        beat_due;
+  logic        load_idle;
+  logic [63:0] next_data;
+  logic        next_last;
+  logic [8:0]  next_line;
+  logic        ready_n;
+
+  // kept, or synthesis merges out_tready into these terms again
+  (* keep *) logic take_valid;
+  (* keep *) logic hold_valid;
+  (* keep *) logic hold_skid_valid;
+  (* keep *) logic take_line_sent;
+  logic [63:0] take_data;
+  logic [63:0] hold_data;
+  logic        take_last;
+  logic        hold_last;
+  logic [8:0]  take_line;
+  logic [8:0]  hold_line;
+  logic [73:0] take_beat;
+  logic [73:0] hold_beat;
+  logic [73:0] beat;
 
-  assign load_output = out_tready | ~out_tvalid;
-  assign load_skid = ~load_output & pop;
+  assign beat_due = skid_valid | (count != 3'd0);
+  assign load_idle = ~out_tvalid & beat_due;
   assign next_data = skid_valid ? skid_data : buffer_data[read_pointer];
   assign next_last = skid_valid ? skid_last : buffer_last[read_pointer];
   assign next_line = skid_valid ? skid_line : buffer_line[read_pointer];
+  assign ready_n = ~out_tready;
 
-  always_ff @(posedge clk) begin
-    if (rst | rst_early) begin
-      out_tvalid <= 1'b0;
-    end else if (load_output) begin
-      out_tvalid <= skid_valid | pop;
-    end
-  end
+  // valid flags
+  assign take_valid = ~(rst | rst_early) & beat_due;
+  assign hold_valid = ~(rst | rst_early) & (out_tvalid | beat_due);
+  assign hold_skid_valid = ~rst & out_tvalid & beat_due;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      skid_valid <= 1'b0;
-    end else if (load_output) begin
-      skid_valid <= 1'b0;
-    end else if (pop) begin
-      skid_valid <= 1'b1;
-    end
+    out_tvalid <= out_tready ? take_valid : hold_valid;
+    skid_valid <= ready_n & hold_skid_valid;
   end
 
   // data loads only with a beat to send, so that out_tlast is never unknown after reset
-  always_ff @(posedge clk) begin
-    if (load_output & (skid_valid | pop)) begin
-      out_tdata <= next_data;
-      out_tuser <= next_line;
-    end
+  assign take_data = beat_due ? next_data : out_tdata;
+  assign take_last = ~rst & (beat_due ? next_last : out_tlast);
+  assign take_line = beat_due ? next_line : out_tuser;
+  assign hold_data = load_idle ? next_data : out_tdata;
+  assign hold_last = ~rst & (load_idle ? next_last : out_tlast);
+  assign hold_line = load_idle ? next_line : out_tuser;
+  assign take_beat = {take_line, take_last, take_data};
+  assign hold_beat = {hold_line, hold_last, hold_data};
+
+  // one select cell a bit. Written as logic, synthesis folds out_tready back into a load enable ahead of
+  // a multiplexer, which puts three more gates on the port path.
+  for (genvar b = 0; b < 74; b++) begin : g_beat_select
+    AO22x1_ASAP7_75t_R u_select (
+      .A1 (out_tready),
+      .A2 (take_beat[b]),
+      .B1 (ready_n),
+      .B2 (hold_beat[b]),
+      .Y  (beat[b])
+    );
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      out_tlast <= 1'b0;
-    end else if (load_output & (skid_valid | pop)) begin
-      out_tlast <= next_last;
-    end
+    {out_tuser, out_tlast, out_tdata} <= beat;
   end
 
+  // the skid register copies every beat that leaves the buffer while the output registers hold one. It is
+  // read only after a stall, so the copy needs no out_tready.
   always_ff @(posedge clk) begin
-    if (load_skid) begin
+    if (pop & out_tvalid) begin
       skid_data <= buffer_data[read_pointer];
       skid_last <= buffer_last[read_pointer];
       skid_line <= buffer_line[read_pointer];
     end
   end
 
+  assign take_line_sent = ~rst & out_tvalid & out_tlast;
+
   always_ff @(posedge clk) begin
-    if (rst) begin
-      line_sent_pulse <= 1'b0;
-    end else begin
-      line_sent_pulse <= out_tvalid & out_tready & out_tlast;
-    end
+    line_sent_pulse <= out_tready & take_line_sent;
   end
 
   assign voxel_empty = ~shift_valid & (count == 3'd0) & ~skid_valid & ~out_tvalid;
