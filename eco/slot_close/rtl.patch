--- a/rtl/sgc_codec_parser.sv
+++ b/rtl/sgc_codec_parser.sv
@@ -151,7 +151,8 @@
     if (kind == KIND_DATA) begin
       malformed = (header[23:16] == 8'hff) || (count > 6'd32) || (width > 3'd5);
     end else if (kind == KIND_COMMAND) begin
-      malformed = (header[2] == OP_OPEN) && ((header[23:16] == 8'd0) || (header[31:24] == 8'hff));
+      // op [3:2]: 0 open, 1 and 3 save, 2 close; only an open is checked
+      malformed = (header[3:2] == 2'd0) && ((header[23:16] == 8'd0) || (header[31:24] == 8'hff));
     end
   end
 
--- a/rtl/sgc_codec_delta.sv
+++ b/rtl/sgc_codec_delta.sv
@@ -39,6 +39,7 @@
   logic [1:0]       partial_kind;
   logic [24:0]      partial_fields;
   logic [5:0]       partial_count;
+  logic             close;
   logic [1:0]       partial_beat;
   logic             partial_malformed;
   logic [4:0]       partial_sum [COORDS];
@@ -100,11 +101,15 @@
     end
   end
 
+  // a close leaves as an open command of no peers, which no well-formed open has, with beat 1
+  assign close = (aligned_kind == KIND_COMMAND) && (aligned_header[3:2] == 2'd2);
+
   always_ff @(posedge stage_clock) begin
     partial_kind <= aligned_kind;
-    partial_fields <= {aligned_header[31:8], aligned_header[2]};
+    partial_fields <= {aligned_header[31:24], close ? 8'd0 : aligned_header[23:16], aligned_header[15:8], aligned_header[2]};
     partial_count <= aligned_header[7:2];
-    partial_beat <= aligned_beat;
+    // a command's beat is otherwise 0, so bit 0 marks a close for the top in one bit
+    partial_beat <= {aligned_beat[1], aligned_beat[0] || close};
     partial_malformed <= aligned_malformed;
     partial_sum <= sum_low[3];
     partial_over <= over_low[3];
--- a/rtl/sgc_top_tracker.sv
+++ b/rtl/sgc_top_tracker.sv
@@ -59,6 +59,7 @@
   logic        is_data;
   logic        is_residual;
   logic        is_open_command;
+  logic        is_close;
   logic        is_save;
   logic        round_idle;
   logic        take;
@@ -151,18 +152,21 @@
     end
   end
 
-  assign is_open = open_flags[frame.slot];
+  // a close is an open command of no peers marked by beat 1, and a slot with no expected peers is closed
+  assign is_open = open_flags[frame.slot] && (current.expected != 8'd0);
   assign is_data = (frame.kind == KIND_DATA);
   assign is_residual = (frame.kind == KIND_RESIDUAL);
   assign is_open_command = (frame.kind == KIND_COMMAND) && (frame.op == OP_OPEN);
   assign is_save = (frame.kind == KIND_COMMAND) && (frame.op == OP_SAVE);
+  assign is_close = is_open_command && frame.beat[0];
 
   assign first = (current.arrived == 8'd0);
   assign arrived_next = current.arrived + 8'd1;
   assign last = (arrived_next == current.expected);
   assign round_idle = is_open && first;
 
-  assign take = frame_valid && ((is_data && is_open) || is_open_command || ((is_residual || is_save) && round_idle));
+  // a close writes its slot's entry and never reaches the lane, which keeps the residual
+  assign take = frame_valid && ((is_data && is_open) || (is_open_command && !is_close) || ((is_residual || is_save) && round_idle));
   assign write = frame_valid && ((is_data && is_open) || is_open_command);
 
   always_comb begin
