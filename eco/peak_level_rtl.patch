--- a/rtl/top/interpolator.sv
+++ b/rtl/top/interpolator.sv
@@ -452,9 +452,22 @@
     end
   end
 
+  // Peak level
+  // Candidate 2's metric is the current one, which holds still from the
+  // estimate's S_LANE state until the next.
+  logic [32:0] metric_chosen;
+  logic [5:0]  level;
+
+  assign metric_chosen = best_cand[lane][1] ? metric_current : metric_best;
+
+  peak_level u_level (
+    .metric (metric_chosen),
+    .level  (level)
+  );
+
   // The word holds still while it is presented, since lane does
   assign rate     = (best_cand[lane] == 2'd1) ? offset : 11'd0;
-  assign est_data = {ST_ESTIMATE, ids[lane], best_cand[lane], rate, best_timing[lane], best_phase[lane], 6'd0};
+  assign est_data = {ST_ESTIMATE, ids[lane], best_cand[lane], rate, best_timing[lane], best_phase[lane], level};
 
   // ==========================================================================
   // Parabolic offset
--- a/rtl/top/peak_level.sv
+++ b/rtl/top/peak_level.sv
@@ -0,0 +1,36 @@
+// ============================================================================
+// peak_level.sv : logarithmic level of the best candidate's metric
+// ============================================================================
+
+module peak_level (
+  input  logic [32:0] metric,
+  output logic [5:0]  level
+);
+
+  // Leading one and the bit below it
+  logic [5:0] position;
+  logic       below;
+
+  always_comb begin
+    position = 6'd0;
+    below    = 1'b0;
+    for (int i = 1; i < 33; i++) begin
+      if (metric[i]) begin
+        position = 6'(i);
+        below    = metric[i-1];
+      end
+    end
+  end
+
+  // Two steps a doubling, 0 below 2, 63 from 2^32 up
+  always_comb begin
+    if (position == 6'd0) begin
+      level = 6'd0;
+    end else if (position == 6'd32) begin
+      level = 6'd63;
+    end else begin
+      level = {position[4:0], below};
+    end
+  end
+
+endmodule
