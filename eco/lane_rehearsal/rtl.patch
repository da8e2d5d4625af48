--- a/rtl/sgc_lane_issue.sv
+++ b/rtl/sgc_lane_issue.sv
@@ -59,6 +59,8 @@
   logic [7:0]              issue_exp;
   logic [7:0]              issue_limit;
   logic [PAYLOAD_BITS-1:0] issue_data;
+  logic                    nan_scale;
+  logic                    issue_nan;
   logic                    issue_left;
   logic                    issue_out_of_range;
   logic [4:0]              issue_left_amount;
@@ -80,6 +82,9 @@
   assign shift = {1'b0, held_scale} - {1'b0, held_exp};
   assign negated = 9'd0 - shift;
 
+  // a peer scale of 255, the E8M0 NaN, adds as a block far below the bucket exponent
+  assign nan_scale = (held_scale == 8'hff);
+
   // issue registers, loaded in the cycle of li_ready
   sgc_clock_gate u_issue_gate (
     .clk     (clk),
@@ -100,10 +105,17 @@
     issue_exp <= held_exp;
     issue_limit <= 8'd254 - held_exp;
     issue_data <= held_data;
-    issue_left <= !shift[8];
+    issue_left <= !shift[8] && !nan_scale;
     issue_out_of_range <= !shift[8] && (shift[7:5] != 3'd0);
     issue_left_amount <= shift[4:0];
-    issue_right_amount <= (negated[8:2] != 7'd0) ? 2'd3 : negated[1:0];
+    issue_right_amount <= (nan_scale || (negated[8:2] != 7'd0)) ? 2'd3 : negated[1:0];
+  end
+
+  // the NaN flag stays on the free-running clock, where the spare flops are
+  always_ff @(posedge clk) begin
+    if (li_ready) begin
+      issue_nan <= nan_scale;
+    end
   end
 
   // word sequencing, four cycles per transfer
@@ -189,7 +201,9 @@
 
   always_ff @(posedge contribution_clk) begin
     s2_contribution <= contribution;
-    s2_clamped <= |coordinate_clamped;
+    // a NaN block counts as clamped on its word 0, while the flag still holds it, since the next transfer can load
+    // the flag one cycle before the block's word 3 reaches this stage
+    s2_clamped <= (|coordinate_clamped) || (issue_nan && (s1_word == 2'd0));
   end
 
 endmodule
