--- a/tb/stawell_model_pkg.sv
+++ b/tb/stawell_model_pkg.sv
@@ -127,7 +127,8 @@
     peak_record_t record [3][2];
   } estimate_t;
 
-  function automatic logic [63:0] result_word(int status, int id, int candidate, int rate, int timing, int phase);
+  function automatic logic [63:0] result_word(int status, int id, int candidate, int rate, int timing, int phase,
+                                              int level = 0);
     logic [63:0] word;
     word = '0;
     word[63:62] = status[1:0];
@@ -136,9 +137,23 @@
     word[51:41] = rate[10:0];
     word[40:22] = timing[18:0];
     word[21:6]  = phase[15:0];
+    word[5:0]   = level[5:0];
     return word;
   endfunction
 
+  // Two steps a doubling of the metric, from its leading one and the bit below
+  function automatic int metric_level(longint metric);
+    int leading;
+    int level;
+    if (metric < 2)
+      return 0;
+    leading = 1;
+    while ((metric >> (leading + 1)) != 0)
+      leading++;
+    level = 2 * leading + int'(metric[leading - 1]);
+    return level > 63 ? 63 : level;
+  endfunction
+
   // ==========================================================================
   // Transform engine
   // ==========================================================================
@@ -344,13 +359,14 @@
       zr = longint'(record_b.yr) * record_a.yr + longint'(record_b.yi) * record_a.yi;
       zi = longint'(record_b.yi) * record_a.yr - longint'(record_b.yr) * record_a.yi;
       result.phase = phase(zr, zi);
-      result.word  = result_word(ST_ESTIMATE, id, result.candidate, result.rate, result.timing, result.phase);
+      result.word  = result_word(ST_ESTIMATE, id, result.candidate, result.rate, result.timing, result.phase,
+                                 metric_level(result.metric[result.candidate]));
       return result;
     endfunction
   endclass
 
   function automatic string describe_word(logic [63:0] word);
-    return $sformatf("status %0d id %0d cand %0d rate %0d timing %0d phase %0d zero %0d",
+    return $sformatf("status %0d id %0d cand %0d rate %0d timing %0d phase %0d level %0d",
                      word[63:62], word[61:54], word[53:52], signed'(word[51:41]), word[40:22],
                      signed'(word[21:6]), word[5:0]);
   endfunction
@@ -741,7 +757,7 @@
       end
       status = word[63:62];
       id     = word[61:54];
-      if (word[5:0] !== 0)
+      if (status != ST_ESTIMATE && word[5:0] !== 0)
         fail($sformatf("result word %016h has nonzero bits 5:0", word));
       case (status)
         ST_ESTIMATE: begin
--- a/tb/stawell_tb.sv
+++ b/tb/stawell_tb.sv
@@ -1207,6 +1207,11 @@
   endfunction
 
   task automatic finish_test();
+    int level;
+    int lowest;
+    int highest;
+    int at_zero;
+    int at_top;
     watch_status = 1'b0;
     wait_all_ahb();
     check_model_errors();
@@ -1215,6 +1220,24 @@
     $display("runs: %0d AHB accesses, %0d results, %0d batches in the model, %0d dsp cycles", accesses,
              result_words.size(), model.batches, dsp_cycle);
     $display("lane memory accesses checked in %0d batches", lane_batches_checked);
+
+    // Level range of the estimates
+    lowest  = 64;
+    highest = -1;
+    at_zero = 0;
+    at_top  = 0;
+    foreach (result_words[i]) begin
+      if (result_words[i][63:62] == ST_ESTIMATE) begin
+        level   = int'(result_words[i][5:0]);
+        lowest  = level < lowest ? level : lowest;
+        highest = level > highest ? level : highest;
+        at_zero += int'(level == 0);
+        at_top  += int'(level == 63);
+      end
+    end
+    if (highest >= 0)
+      $display("estimate levels %0d to %0d, %0d at 0 and %0d at 63", lowest, highest, at_zero, at_top);
+
     if (failures == 0)
       $display("BENCH PASS");
     else
--- a/tb/stawell_tb_tests.svh
+++ b/tb/stawell_tb_tests.svh
@@ -1206,6 +1206,38 @@
   endtask
 
   // ==========================================================================
+  // Peak level over a range of window scales
+  // ==========================================================================
+
+  // Windows are scaled after the sanity check, from clipping down to zero, so
+  // that the levels spread over the low end and take both values of the bit
+  // below the leading one. With these templates no level above about 29 can
+  // be reached, and the saturation is left to the unit testbench.
+  task automatic test_levels();
+    real         scale [8] = '{1.25, 5.0, 1.0, 0.7, 0.35, 0.12, 0.03, 0.0};
+    int          ids [8];
+    burst_window window;
+
+    bring_up(TEMPLATES_PRELOADED, 1'b1);
+    for (int i = 0; i < 8; i++) begin
+      ids[i] = fresh_id();
+      void'(announce(ids[i], 1500000 + 10000 * i + choice.below(5000)));
+    end
+    for (int i = 0; i < 8; i++) begin
+      window = new_window(i);
+      for (int n = 0; n < N_POINTS; n++) begin
+        window.samples.re[n] = sat16(longint'(window.samples.re[n] * scale[i]));
+        window.samples.im[n] = sat16(longint'(window.samples.im[n] * scale[i]));
+      end
+      void'(send_window(ids[i], window));
+    end
+    wait_stored(SLOTS, 20000);
+    reg_write(REG_CTRL, 32'h0);
+    wait_drained(120000);
+    check_outcomes(1'b1);
+  endtask
+
+  // ==========================================================================
   // Lane power cycle, for the project's own four-state test
   // ==========================================================================
 
@@ -1312,6 +1344,7 @@
       "mbist":       test_mbist();
       "lanes_off":   test_lanes_off();
       "template":    test_template();
+      "levels":      test_levels();
       "power_cycle": test_power_cycle();
       "wrap":        test_wrap();
       default:       fail({"unknown test ", name});
