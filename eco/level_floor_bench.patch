--- a/tb/stawell_model_pkg.sv
+++ b/tb/stawell_model_pkg.sv
@@ -18,6 +18,13 @@
   localparam int  READOUT_MIN   = 480;
   localparam int  READOUT_MAX   = DECISION_MAX + 520 + 64;
 
+  // Seven transforms of nine 512-cycle stages come before the first estimate
+  // of a batch, less a margin for the model's dispatch cycle.
+  localparam int  ESTIMATE_EARLIEST = 7 * 9 * 512 - 2000;
+
+  // Declared here too, so that the model also builds on the frozen RTL
+  localparam logic [1:0] ST_WEAK = 2'd3;
+
   // ==========================================================================
   // Small helpers
   // ==========================================================================
@@ -465,6 +472,14 @@
     int            estimates_taken;
     int            batches;
     longint        last_dispatch;
+    longint        written_by;
+
+    // Level floor writes, each with the cycles between which it took effect
+    int            floor_value [$];
+    longint        floor_earliest [$];
+    longint        floor_latest [$];
+    int            weak_taken;
+    int            floor_open;
 
     template_image templates;
     string         errors [$];
@@ -475,6 +490,8 @@
       serials = 0;
       batches = 0;
       estimates_taken = 0;
+      weak_taken = 0;
+      floor_open = 0;
       reset();
     endfunction
 
@@ -505,6 +522,10 @@
       guard_until  = -1;
       place_since  = -1;
       last_dispatch = -100000;
+      written_by    = -1;
+      floor_value.delete();
+      floor_earliest.delete();
+      floor_latest.delete();
       fifo_reports.delete();
       holding_full = 1'b0;
       in_window    = 1'b0;
@@ -535,6 +556,61 @@
       batch_latency = value;
     endfunction
 
+    function void set_floor(int value, longint earliest);
+      floor_value.push_back(value);
+      floor_earliest.push_back(earliest);
+      floor_latest.push_back(now + 2);
+    endfunction
+
+    // Lowest and highest floor that may have been in effect between two cycles
+    function void floor_bounds(longint first, longint last, output int lowest, output int highest);
+      int current;
+      current = 0;
+      lowest  = 64;
+      highest = -1;
+      foreach (floor_value[i]) begin
+        if (floor_latest[i] < first) begin
+          current = floor_value[i];
+        end else if (floor_earliest[i] <= last) begin
+          lowest  = floor_value[i] < lowest ? floor_value[i] : lowest;
+          highest = floor_value[i] > highest ? floor_value[i] : highest;
+        end
+      end
+      lowest  = current < lowest ? current : lowest;
+      highest = current > highest ? current : highest;
+    endfunction
+
+    // An estimate is weak when its level is below the floor in effect at the
+    // cycle in which the FIFO wrote it. That cycle lies between the earliest
+    // end of the batch and the time the word was taken, or the STATUS read
+    // that found the batch over. Where floors on both sides of the level fit
+    // that span, either status is taken.
+    function logic [63:0] floor_status(logic [63:0] expected, logic [63:0] word);
+      int  lowest;
+      int  highest;
+      int  level;
+      bit  weak_fits;
+      bit  plain_fits;
+      floor_bounds(last_dispatch + ESTIMATE_EARLIEST, written_by >= 0 ? written_by : now, lowest, highest);
+      level      = int'(expected[5:0]);
+      weak_fits  = level < highest;
+      plain_fits = level >= lowest;
+      if (weak_fits && plain_fits)
+        floor_open++;
+      if (word[63:62] == ST_WEAK && weak_fits || word[63:62] == ST_ESTIMATE && plain_fits)
+        expected[63:62] = word[63:62];
+      else
+        expected[63:62] = weak_fits ? ST_WEAK : ST_ESTIMATE;
+      return expected;
+    endfunction
+
+    // A STATUS read that began well after the dispatch and found no batch
+    // running shows that every estimate of the batch has been written.
+    function void batch_idle_seen(longint read_start);
+      if (batch_active && written_by < 0 && read_start > last_dispatch + DECISION_MAX + 600)
+        written_by = now;
+    endfunction
+
     function void set_test(bit new_test_mode, bit new_bist_running);
       test_mode = new_test_mode;
       bist_running = new_bist_running;
@@ -747,9 +823,10 @@
     endfunction
 
     function void result_taken(logic [63:0] word);
-      int status;
-      int id;
-      bit found;
+      int          status;
+      int          id;
+      bit          found;
+      logic [63:0] expected;
       changed_at = now;
       if ($isunknown(word)) begin
         fail($sformatf("result word %016h has unknown bits", word));
@@ -757,17 +834,20 @@
       end
       status = word[63:62];
       id     = word[61:54];
-      if (status != ST_ESTIMATE && word[5:0] !== 0)
+      if (status != ST_ESTIMATE && status != ST_WEAK && word[5:0] !== 0)
         fail($sformatf("result word %016h has nonzero bits 5:0", word));
       case (status)
-        ST_ESTIMATE: begin
+        ST_ESTIMATE, ST_WEAK: begin
           if (batch_taken >= batch.size()) begin
             fail($sformatf("estimate (%s) with no burst of a batch waiting for it", describe_word(word)));
             return;
           end
-          if (word !== batch[batch_taken].expected)
-            fail($sformatf("estimate of lane %0d: expected %s, got %s", batch_taken,
-                           describe_word(batch[batch_taken].expected), describe_word(word)));
+          expected = floor_status(batch[batch_taken].expected, word);
+          if (word !== expected)
+            fail($sformatf("estimate of lane %0d: expected %s, got %s", batch_taken, describe_word(expected),
+                           describe_word(word)));
+          if (status == ST_WEAK)
+            weak_taken++;
           outcome[batch[batch_taken].serial] = OUTCOME_ESTIMATE;
           deliver(batch[batch_taken].serial, word);
           batch_taken++;
@@ -802,8 +882,6 @@
           if (!found)
             fail($sformatf("report %s that the model does not expect", describe_word(word)));
         end
-        default:
-          fail($sformatf("result word %016h has the reserved status 3", word));
       endcase
     endfunction
 
@@ -989,6 +1067,7 @@
       batch_active  = 1'b1;
       guard_until   = now + GUARD_AFTER;
       last_dispatch = now;
+      written_by    = -1;
       batches++;
       foreach (batch[lane]) begin
         for (int i = table_entries.size() - 1; i >= 0; i--)
--- a/tb/stawell_tb.sv
+++ b/tb/stawell_tb.sv
@@ -9,6 +9,10 @@
   import stawell_stimulus_pkg::*;
   import stawell_bench_pkg::*;
 
+  // Declared here too, so that the testbench also builds on the frozen RTL
+  localparam logic [15:0] REG_LEVEL_FLOOR = 16'h0138;
+  localparam logic [1:0]  ST_WEAK         = 2'd3;
+
   // ==========================================================================
   // Clocks, resets and pins
   // ==========================================================================
@@ -511,10 +515,14 @@
     ahb_completed++;
   endfunction
 
-  // The model follows a register from the end of the write that set it.
+  // The model follows a register from the end of the write that set it. A
+  // floor write may act in any cycle from its address phase to its end, and
+  // the model keeps that span, since an estimate takes the floor of the
+  // cycle in which it is written.
   function automatic void apply_write(logic [15:0] address, logic [31:0] data);
     int candidate;
     int index;
+    int since;
     if (address >= TEMPLATE_BASE && address < 16'h7000) begin
       candidate = (address - TEMPLATE_BASE) >> 12;
       index     = address[11:3];
@@ -532,6 +540,10 @@
       end
       REG_POWER:         model.set_power(data[0], data[1]);
       REG_BATCH_LATENCY: model.set_batch_latency(int'(data[23:0]));
+      REG_LEVEL_FLOOR: begin
+        since = int'(($realtime - ahb_sampled_ns[ahb_current.ticket]) / dsp_period) + 2;
+        model.set_floor(int'(data[5:0]), model.now - since);
+      end
       REG_DROP_COUNT, REG_REJECT_COUNT, REG_LOST_COUNT, REG_MISSED_COUNT:
         model.clear_counters({16'h0, address});
       REG_IRQ_STATUS:    model.irq_status = model.irq_status & ~data[4:0];
@@ -847,6 +859,8 @@
     start_cycle = dsp_cycle;
     reg_read(REG_STATUS, value);
     check_status(value, start_cycle);
+    if (dsp_rst_n && !$isunknown(value) && !value[0])
+      model.batch_idle_seen(model.now - (dsp_cycle - start_cycle));
     if (last_busy && !value[0])
       batches_seen++;
     last_busy = value[0];
@@ -1212,6 +1226,7 @@
     int highest;
     int at_zero;
     int at_top;
+    int weak_count;
     watch_status = 1'b0;
     wait_all_ahb();
     check_model_errors();
@@ -1226,8 +1241,10 @@
     highest = -1;
     at_zero = 0;
     at_top  = 0;
+    weak_count = 0;
     foreach (result_words[i]) begin
-      if (result_words[i][63:62] == ST_ESTIMATE) begin
+      weak_count += int'(result_words[i][63:62] == ST_WEAK);
+      if (result_words[i][63:62] == ST_ESTIMATE || result_words[i][63:62] == ST_WEAK) begin
         level   = int'(result_words[i][5:0]);
         lowest  = level < lowest ? level : lowest;
         highest = level > highest ? level : highest;
@@ -1236,7 +1253,8 @@
       end
     end
     if (highest >= 0)
-      $display("estimate levels %0d to %0d, %0d at 0 and %0d at 63", lowest, highest, at_zero, at_top);
+      $display("estimate levels %0d to %0d, %0d at 0 and %0d at 63, %0d weak", lowest, highest, at_zero, at_top,
+               weak_count);
 
     if (failures == 0)
       $display("BENCH PASS");
--- a/tb/stawell_tb_tests.svh
+++ b/tb/stawell_tb_tests.svh
@@ -1075,7 +1075,7 @@
     logic [31:0] unused;
     int          response;
     int          ticket;
-    logic [15:0] unmapped [9] = '{16'h0008, 16'h00FC, 16'h0138, 16'h0200, 16'h1000, 16'h3FFC, 16'h7000, 16'h7FFC,
+    logic [15:0] unmapped [9] = '{16'h0008, 16'h00FC, 16'h013C, 16'h0200, 16'h1000, 16'h3FFC, 16'h7000, 16'h7FFC,
                                   16'hFFFC};
     logic [15:0] read_only [6] = '{REG_ID, REG_HSTATUS, REG_STATUS, REG_BATCH_CYCLES, REG_TIME, REG_MBIST_STATUS};
 
@@ -1119,6 +1119,12 @@
     reg_expect(REG_IRQ_ENABLE, 32'h1F, 32'hFFFF_FFFF, "IRQ_ENABLE width");
     reg_write(REG_IRQ_ENABLE, 32'h0);
     reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    reg_expect(REG_LEVEL_FLOOR, 32'h0, 32'hFFFF_FFFF, "LEVEL_FLOOR reset value");
+    reg_write(REG_LEVEL_FLOOR, 32'hFFFF_FFFF);
+    reg_expect(REG_LEVEL_FLOOR, 32'h3F, 32'hFFFF_FFFF, "LEVEL_FLOOR width");
+    reg_write(REG_LEVEL_FLOOR, 32'hAAAA_AA95);
+    reg_expect(REG_LEVEL_FLOOR, 32'h15, 32'hFFFF_FFFF, "LEVEL_FLOOR read-back");
+    reg_write(REG_LEVEL_FLOOR, 32'h0);
     reg_write(REG_DROP_COUNT, 32'h1234);
     reg_expect(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "a counter write clears");
     reg_read(REG_TIME, value);
@@ -1238,6 +1244,220 @@
   endtask
 
   // ==========================================================================
+  // Level floor and weak estimates
+  // ==========================================================================
+
+  // Window scaled after the sanity check, with the level that the model gives it
+  function automatic burst_window scaled_window(int kind, real scale, int id, output int level);
+    burst_window window;
+    estimate_t   value;
+    window = new_window(kind);
+    for (int n = 0; n < N_POINTS; n++) begin
+      window.samples.re[n] = sat16(longint'(window.samples.re[n] * scale));
+      window.samples.im[n] = sat16(longint'(window.samples.im[n] * scale));
+    end
+    value = estimator::estimate(window.samples, shadow, id);
+    level = int'(value.word[5:0]);
+    return window;
+  endfunction
+
+  // Results first to first + 3 are the batch's estimates in lane order.
+  function automatic void check_floor(int first, int ids [LANES], int levels [LANES], int floor, string what);
+    logic [63:0] word;
+    int          status;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (first + lane >= result_words.size()) begin
+        fail($sformatf("%s: no result for lane %0d", what, lane));
+        return;
+      end
+      word   = result_words[first + lane];
+      status = levels[lane] < floor ? ST_WEAK : ST_ESTIMATE;
+      if (int'(word[63:62]) != status || int'(word[61:54]) != ids[lane] || int'(word[5:0]) != levels[lane])
+        fail($sformatf("%s, lane %0d: %s, expected status %0d id %0d level %0d", what, lane, describe_word(word),
+                       status, ids[lane], levels[lane]));
+    end
+  endfunction
+
+  task automatic floor_write_back(logic [31:0] data, string what);
+    reg_write(REG_LEVEL_FLOOR, data);
+    reg_expect(REG_LEVEL_FLOOR, {26'd0, data[5:0]}, 32'hFFFF_FFFF, {"LEVEL_FLOOR ", what});
+  endtask
+
+  // Starts with no batch running and the FIFO empty, and ends in a dsp reset.
+  task automatic floor_register_sequence();
+    logic [31:0] value;
+    logic [31:0] unused;
+    int          response;
+    int          ticket;
+    int          sampled;
+
+    // Write and read-back with the FIFO empty
+    read_status(value);
+    if (value[0] || field(value, 20, 3) != 0)
+      fail($sformatf("STATUS %08h: expected no batch and an empty FIFO", value));
+    floor_write_back(32'hFFFF_FFFF, "with every bit written");
+    floor_write_back(32'h5555_5555, "with alternate bits");
+    floor_write_back(32'hFFFF_FFEA, "with the other bits");
+    ahb_wait(ahb_post(1'b1, REG_LEVEL_FLOOR, 32'h1, RESP_ERROR, 3'd0), unused, response);
+    ahb_wait(ahb_post(1'b1, REG_LEVEL_FLOOR + 16'd2, 32'h1, RESP_ERROR), unused, response);
+    reg_expect(REG_LEVEL_FLOOR, 32'h2A, 32'hFFFF_FFFF, "LEVEL_FLOOR after refused writes");
+
+    // Lane power-down and power-up as the power manager does them
+    reg_write(REG_CTRL, 32'h1);
+    wait_status(32'h1, 32'h0, 40000, "BUSY low");
+    reg_write(REG_POWER, 32'h1);
+    reg_write(REG_POWER, 32'h3);
+    reg_expect(REG_LEVEL_FLOOR, 32'h2A, 32'hFFFF_FFFF, "LEVEL_FLOOR after a lane power-down");
+    floor_write_back(32'h0000_0017, "with the lanes off");
+    reg_write(REG_POWER, 32'h1);
+    wait_hclk_cycles(8);
+    reg_write(REG_POWER, 32'h0);
+    reg_expect(REG_LEVEL_FLOOR, 32'h17, 32'hFFFF_FFFF, "LEVEL_FLOOR after a lane power-up");
+    floor_write_back(32'h0000_0028, "after a lane power-up");
+
+    // An AHB reset alone keeps the floor.
+    hreset_pulse(8);
+    reg_expect(REG_LEVEL_FLOOR, 32'h28, 32'hFFFF_FFFF, "LEVEL_FLOOR after an AHB reset alone");
+
+    // A dsp reset clears it, also in each cycle of a floor write.
+    @(posedge dsp_clk);
+    #1.0;
+    dsp_reset_pulse(160.0);
+    wait_dsp_ready();
+    reg_expect(REG_LEVEL_FLOOR, 32'h0, 32'hFFFF_FFFF, "LEVEL_FLOOR after a dsp reset");
+    for (int k = 0; k < 16; k++) begin
+      sampled = ahb_sampled;
+      ticket = ahb_post(1'b1, REG_LEVEL_FLOOR, 32'h3F, -1);
+      while (ahb_sampled <= sampled)
+        @(posedge hclk);
+      wait_dsp_cycles(k);
+      #1.0;
+      fork
+        dsp_reset_pulse(160.0);
+        ahb_wait(ticket, unused, response);
+      join
+      wait_dsp_ready();
+      reg_expect(REG_LEVEL_FLOOR, 32'h0, 32'hFFFF_FFFF, $sformatf("LEVEL_FLOOR write cut by a dsp reset %0d cycles in", k));
+    end
+    floor_write_back(32'h0000_0021, "after the dsp resets");
+  endtask
+
+  task automatic test_floor_register();
+    release_resets();
+    check_reset_values("after power-on reset");
+    reg_expect(REG_LEVEL_FLOOR, 32'h0, 32'hFFFF_FFFF, "LEVEL_FLOOR after power-on reset");
+    power_up(1'b1);
+    floor_register_sequence();
+  endtask
+
+  // Three batches of windows whose levels the model gives beforehand, at
+  // floors 0, 63 and the second highest level of the last batch. The first
+  // waits in the FIFO while the floor rises above its levels, together with
+  // a missed and a rejected report, which must stay as they are.
+  task automatic test_floor();
+    real         scale [3][LANES] = '{'{1.0, 0.35, 0.03, 0.0}, '{5.0, 1.25, 0.7, 0.12}, '{1.0, 0.7, 0.35, 0.12}};
+    int          ids [3][LANES];
+    int          levels [3][LANES];
+    burst_window windows [3][LANES];
+    int          sorted [$];
+    int          middle;
+    int          late;
+    int          first;
+    int          weak_expected;
+    logic [63:0] held_word;
+    logic [31:0] value;
+
+    bring_up(TEMPLATES_PRELOADED, 1'b1);
+    reg_expect(REG_LEVEL_FLOOR, 32'h0, 32'hFFFF_FFFF, "LEVEL_FLOOR after power-on reset");
+    for (int b = 0; b < 3; b++)
+      for (int lane = 0; lane < LANES; lane++) begin
+        ids[b][lane] = fresh_id();
+        windows[b][lane] = scaled_window(LANES * b + lane, scale[b][lane], ids[b][lane], levels[b][lane]);
+      end
+    for (int b = 0; b < 3; b++)
+      for (int lane = 0; lane < LANES; lane++)
+        void'(announce(ids[b][lane], 1500000 + 100000 * b + 10000 * lane + choice.below(5000)));
+    for (int b = 0; b < 2; b++)
+      for (int lane = 0; lane < LANES; lane++)
+        void'(send_window(ids[b][lane], windows[b][lane]));
+    note($sformatf("levels %p", levels));
+    wait_stored(SLOTS, 20000);
+
+    // Floor 0, the batch held with m_est_ready low
+    ready_mode = READY_LOW;
+    reg_write(REG_CTRL, 32'h0);
+    wait_dispatched(2000);
+    reg_write(REG_CTRL, 32'h1);
+    wait_batch_end(40000);
+    wait_dsp_cycles(100);
+    read_status(value);
+    if (field(value, 20, 3) != FIFO_DEPTH || m_est_valid !== 1'b1)
+      fail($sformatf("STATUS %08h, m_est_valid %b: expected four estimates waiting", value, m_est_valid));
+    held_word = m_est_data;
+
+    // Floor 63 over the waiting batch; an announcement that expires at once
+    // and its duplicate give reports behind it. The last batch's windows are
+    // sent later, so that a free slot lets both announcements in.
+    reg_write(REG_LEVEL_FLOOR, 32'd63);
+    late = fresh_id();
+    void'(announce(late, 1000));
+    void'(announce(late, 1000));
+    wait_stream_idle(2000);
+    wait_dsp_cycles(200);
+    if (m_est_valid !== 1'b1 || m_est_data !== held_word)
+      fail($sformatf("the word at the port changed from %016h after the floor write", held_word));
+    if (result_words.size() != 0)
+      fail("a result left while m_est_ready was low");
+    ready_mode = READY_ALWAYS;
+    wait_results(LANES + 2, 5000);
+    check_floor(0, ids[0], levels[0], 0, "batch written at floor 0");
+    for (int i = LANES; i < LANES + 2 && i < result_words.size(); i++)
+      if (result_words[i] !== result_word(ST_MISSED, late, 0, 0, 0, 0) &&
+          result_words[i] !== result_word(ST_REJECTED, late, 0, 0, 0, 0))
+        fail($sformatf("report %0d at floor 63 is %s, expected missed or rejected id %0d", i - LANES,
+                       describe_word(result_words[i]), late));
+    if (result_words.size() >= LANES + 2 && result_words[LANES][63:62] == result_words[LANES + 1][63:62])
+      fail("the two reports at floor 63 have the same status");
+
+    // Floor 63, every estimate weak
+    first = result_words.size();
+    reg_write(REG_CTRL, 32'h0);
+    wait_dispatched(2000);
+    reg_write(REG_CTRL, 32'h1);
+    for (int lane = 0; lane < LANES; lane++)
+      void'(send_window(ids[2][lane], windows[2][lane]));
+    wait_results(first + LANES, 40000);
+    check_floor(first, ids[1], levels[1], 63, "batch at floor 63");
+
+    // Floor at the second highest level: one estimate at the floor and one
+    // or two below it
+    for (int lane = 0; lane < LANES; lane++)
+      sorted.push_back(levels[2][lane]);
+    sorted.rsort();
+    middle = sorted[1];
+    if (middle < 8 || middle > 55 || sorted[LANES - 1] >= middle)
+      fail($sformatf("levels %p of the last batch leave no mid-range floor with a level below it", levels[2]));
+    floor_write_back(middle, "before the last batch");
+    wait_stored(LANES, 5000);
+    first = result_words.size();
+    reg_write(REG_CTRL, 32'h0);
+    wait_drained(60000);
+    check_floor(first, ids[2], levels[2], middle, $sformatf("batch at floor %0d", middle));
+
+    weak_expected = LANES;
+    for (int lane = 0; lane < LANES; lane++)
+      weak_expected += int'(levels[2][lane] < middle);
+    if (model.weak_taken != weak_expected)
+      fail($sformatf("%0d weak estimates, expected %0d", model.weak_taken, weak_expected));
+    if (model.floor_open != 0)
+      fail($sformatf("%0d estimates could have met a floor write, so their status went unchecked", model.floor_open));
+    check_counters("after the floor batches");
+    check_outcomes(1'b1);
+
+    floor_register_sequence();
+  endtask
+
+  // ==========================================================================
   // Lane power cycle, for the project's own four-state test
   // ==========================================================================
 
@@ -1345,6 +1565,8 @@
       "lanes_off":   test_lanes_off();
       "template":    test_template();
       "levels":      test_levels();
+      "floor":       test_floor();
+      "floor_register": test_floor_register();
       "power_cycle": test_power_cycle();
       "wrap":        test_wrap();
       default:       fail({"unknown test ", name});
