// ============================================================================
// stawell_tb_tests.svh : test scenarios of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Shared pieces
  // ==========================================================================

  localparam int GATE_HEAVY  = 1;
  localparam int GATE_LOAD   = 2;
  localparam int GATE_REJECT = 3;

  // Deadlines that no run reaches, each distinct
  function automatic int far_deadline();
    return 1500000 + choice.below(2000000);
  endfunction

  // The pause keeps a register write that follows clear of the last window.
  task automatic wait_stored(int count, longint timeout_cycles);
    wait_status(32'h0000_3C00, count << 10, timeout_cycles, $sformatf("%0d stored windows", count));
    wait_dsp_cycles(2 * GUARD_BEFORE);
  endtask

  task automatic wait_busy_step(int step, longint timeout_cycles);
    wait_status(32'h0000_003D, 32'h1 | (step << 2), timeout_cycles, $sformatf("batch step %0d", step));
  endtask

  // Waits until a batch is past its dispatch decision.
  task automatic wait_dispatched(longint timeout_cycles);
    logic [31:0] sample;
    longint      start;
    start = dsp_cycle;
    forever begin
      read_status(sample);
      if (sample[0] && field(sample, 2, 4) >= 2)
        return;
      if (dsp_cycle - start > timeout_cycles) begin
        fail("timed out waiting for a batch to start");
        return;
      end
    end
  endtask

  task automatic wait_fresh_status();
    int seen;
    seen = status_samples;
    while (status_samples <= seen)
      @(posedge hclk);
  endtask

  task automatic burst(int id, int deadline, burst_window window = null, bit gaps = 1'b0, bit junk = 1'b0);
    void'(announce(id, deadline));
    void'(send_window(id, window, gaps, junk));
  endtask

  // Estimates must have come from each candidate, and with candidate 1 from
  // both sides, so that every peak-derived field was compared.
  function automatic void check_candidates();
    int per_candidate [3];
    bit rate_below;
    bit rate_above;
    per_candidate = '{0, 0, 0};
    rate_below = 1'b0;
    rate_above = 1'b0;
    foreach (result_words[i]) begin
      if (result_words[i][63:62] == ST_ESTIMATE && result_words[i][53:52] < 3) begin
        per_candidate[result_words[i][53:52]]++;
        if (result_words[i][53:52] == 1 && signed'(result_words[i][51:41]) < 0)
          rate_below = 1'b1;
        if (result_words[i][53:52] == 1 && signed'(result_words[i][51:41]) > 0)
          rate_above = 1'b1;
      end
    end
    if (per_candidate[0] == 0 || per_candidate[1] == 0 || per_candidate[2] == 0 || !rate_below || !rate_above)
      fail($sformatf("estimates per candidate %0d %0d %0d, rate below %b above %b: a field went untested",
                     per_candidate[0], per_candidate[1], per_candidate[2], rate_below, rate_above));
  endfunction

  // Full-scale pairs of opposite sign at positions 64 to 67 and 320 to 323,
  // near a twiddle of 45 degrees, drive the twiddled difference of the first
  // forward stage past full scale, both ways in each part.
  function automatic burst_window saturating_window(int kind);
    burst_window window;
    int          first_re [4] = '{32767, -32768, -32768, 32767};
    int          first_im [4] = '{32767, -32768, 32767, -32768};
    window = new_window(kind);
    for (int i = 0; i < 4; i++) begin
      window.samples.re[64 + i]  = first_re[i];
      window.samples.im[64 + i]  = first_im[i];
      window.samples.re[320 + i] = -1 - first_re[i];
      window.samples.im[320 + i] = -1 - first_im[i];
    end
    return window;
  endfunction

  int shared_loads = 0;
  int shared_loads_arriving = 0;

  // Reads of both address halves of one 64-bit memory during a load step
  // mean that both slots of that capture memory went to the batch.
  task automatic watch_shared_reads();
    bit in_load;
    bit arriving;
    bit shared;
    in_load = 1'b0;
    forever begin
      wait_fresh_status();
      if (!in_load && field(last_status, 2, 4) == 2) begin
        in_load = 1'b1;
        arriving = 1'b0;
        clear_halves();
      end else if (in_load && field(last_status, 2, 4) == 2) begin
        arriving = arriving || window_beat >= 0;
      end else if (in_load) begin
        in_load = 1'b0;
        shared = 1'b0;
        foreach (macro_halves[number])
          if (macro_width[number] == 64 && macro_halves[number] == 3)
            shared = 1'b1;
        if (shared)
          shared_loads++;
        if (shared && arriving)
          shared_loads_arriving++;
      end
    end
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  // The stream is kept saturated with announcements sixteen ahead. One window
  // is held back twice: until the third batch enters its first inverse pass,
  // and until the fifth batch loads, so that a window then arrives at full
  // rate. These give the two power windows.
  task automatic test_workload();
    int          batches_wanted;
    int          total;
    int          ids [$];
    int          deadlines [$];
    int          order [$];
    int          swap;
    int          other;
    burst_window windows [$];
    stream_item  item;
    stream_item  heavy_item;
    stream_item  load_item;
    realtime     heavy_end;
    realtime     load_end;
    longint      first_end;
    longint      last_end;
    int          heavy_position;
    int          load_position;

    if (!$value$plusargs("batches=%d", batches_wanted))
      batches_wanted = 6;
    total = 8 + 4 * batches_wanted;
    heavy_position = 8 + 4 * 2 + 3;
    load_position  = 8 + 4 * 3 + 3;

    for (int p = 0; p < total; p++) begin
      ids.push_back(fresh_id());
      deadlines.push_back(1500000 + p * 3000 + choice.below(8000));
      windows.push_back(new_window(p));
      order.push_back(p);
    end

    // Windows arrive out of order within groups of four.
    for (int g = 0; g + 4 <= total; g += 4) begin
      for (int i = 0; i < 4; i++) begin
        other = g + choice.below(4);
        swap = order[g + i];
        order[g + i] = order[other];
        order[other] = swap;
      end
    end

    bring_up(TEMPLATES_PRELOADED, 1'b1);

    for (int p = 0; p < 16; p++)
      void'(announce(ids[p], deadlines[p]));
    for (int p = 0; p < total; p++) begin
      if (p == heavy_position)
        stream_gate(GATE_HEAVY);
      if (p == load_position)
        stream_gate(GATE_LOAD);
      item = send_window(ids[order[p]], windows[order[p]]);
      if (p == heavy_position)
        heavy_item = item;
      if (p == load_position)
        load_item = item;
      if (p + 16 < total)
        void'(announce(ids[p + 16], deadlines[p + 16]));
    end

    wait_stored(SLOTS, 20000);
    reg_write(REG_CTRL, 32'h0);
    watch_status = 1'b1;
    fork
      watch_shared_reads();
    join_none

    // Heaviest load: every lane in the first stage of an inverse pass
    while (blocked_gate != GATE_HEAVY)
      @(posedge dsp_clk);
    do
      wait_fresh_status();
    while (!(last_status[0] && field(last_status, 2, 4) == 4 && field(last_status, 6, 4) == 0));
    gate_open[GATE_HEAVY] = 1'b1;
    heavy_end = 0.0;
    while (!heavy_item.done) begin
      wait_fresh_status();
      if (field(last_status, 2, 4) == 4 && field(last_status, 6, 4) == 0 && heavy_item.first_beat_at > 0)
        heavy_end = last_status_ns;
    end
    if (heavy_end > heavy_item.last_beat_ns)
      heavy_end = heavy_item.last_beat_ns;
    if (heavy_end <= heavy_item.first_beat_ns)
      fail("the held window did not arrive during the first inverse stage");

    // Batch load step with a window arriving
    while (blocked_gate != GATE_LOAD)
      @(posedge dsp_clk);
    do
      wait_fresh_status();
    while (!(last_status[0] && field(last_status, 2, 4) == 2));
    gate_open[GATE_LOAD] = 1'b1;
    load_end = 0.0;
    while (!load_item.done) begin
      wait_fresh_status();
      if (field(last_status, 2, 4) == 2 && load_item.first_beat_at > 0)
        load_end = last_status_ns;
    end
    if (load_end > load_item.last_beat_ns)
      load_end = load_item.last_beat_ns;
    if (load_end <= load_item.first_beat_ns)
      fail("the held window did not arrive during the load step");

    while (model.estimates_taken < LANES * batches_wanted) begin
      @(posedge dsp_clk);
      if (model.batches > batches_wanted + 1)
        break;
    end
    if (estimate_cycles.size() < LANES * batches_wanted) begin
      fail("too few estimates for the throughput figure");
    end else begin
      first_end = estimate_cycles[LANES - 1];
      last_end  = estimate_cycles[LANES * batches_wanted - 1];
      $display("FIGURE burst_interval_cycles %0d", (last_end - first_end) / (LANES * (batches_wanted - 1)));
    end
    check_candidates();
    note($sformatf("load steps with both slots of one capture memory read: %0d, with a window arriving too: %0d",
                   shared_loads, shared_loads_arriving));
    if (shared_loads_arriving == 0)
      fail("no batch read both slots of one capture memory while a window arrived");
    $display("FIGURE power_heavy_start_ns %0.1f", heavy_item.first_beat_ns);
    $display("FIGURE power_heavy_end_ns %0.1f", heavy_end);
    $display("FIGURE power_load_start_ns %0.1f", load_item.first_beat_ns);
    $display("FIGURE power_load_end_ns %0.1f", load_end);
    watch_status = 1'b0;
    wait_all_ahb();
    check_outcomes(1'b0);
  endtask

  // ==========================================================================
  // Result port held off for more than two batches
  // ==========================================================================

  task automatic test_ready_stall();
    int          first [8];
    int          refill [3];
    int          late_stored;
    int          late_waiting;
    int          duplicate;
    int          earlier;
    logic [31:0] value;
    longint      stall_start;

    bring_up(TEMPLATES_PRELOADED, 1'b1);
    for (int i = 0; i < 8; i++) begin
      first[i] = fresh_id();
      burst(first[i], far_deadline());
    end
    wait_stored(SLOTS, 20000);
    reg_write(REG_CTRL, 32'h0);
    wait_dispatched(2000);
    ready_mode  = READY_LOW;
    stall_start = dsp_cycle;

    // Announcements go in at the read-out, before the refill fills the slots.
    late_stored  = fresh_id();
    late_waiting = fresh_id();
    duplicate    = fresh_id();
    void'(announce(late_stored, BATCH_LATENCY_RST + 60000));
    for (int i = 0; i < 3; i++) begin
      refill[i] = fresh_id();
      void'(announce(refill[i], far_deadline()));
    end
    void'(announce(late_waiting, BATCH_LATENCY_RST + 50000));
    void'(announce(duplicate, far_deadline()));
    void'(announce(duplicate, far_deadline()));
    void'(announce(duplicate, far_deadline()));
    void'(send_window(late_stored, null));
    for (int i = 0; i < 3; i++)
      void'(send_window(refill[i], null, 1'b1, 1'b1));
    wait_stream_idle(20000);
    check_counters("rejections during the batch");
    if (model.reject_count != 2 || model.lost_count != 1)
      fail("the scenario did not reject twice and lose once");

    // Estimates fill the FIFO; nothing else may enter.
    wait_batch_end(40000);
    wait_dsp_cycles(200);
    read_status(value);
    if (field(value, 20, 3) != FIFO_DEPTH || field(value, 23, 3) != 0 || value[0])
      fail($sformatf("after the batch STATUS is %08h, expected four FIFO words and no batch", value));
    if (result_words.size() != 0)
      fail("a result left while m_est_ready was low");

    // Both late bursts expire while every FIFO place is taken.
    while (dsp_cycle - stall_start < 2 * 36000 + 8000)
      wait_dsp_cycles(1000);
    read_status(value);
    if (value[0])
      fail("a batch started while the FIFO held four estimates");
    check_counters("after expiry behind a full FIFO");

    // The four estimates leave first; the reports follow, the missed ones at
    // a scan visit that finds a place, possibly after the next batch.
    earlier = result_words.size();
    ready_mode = READY_ALWAYS;
    wait_results(earlier + 5, 2000);
    for (int i = 0; i < 4; i++)
      if (result_words[earlier + i][63:62] != ST_ESTIMATE)
        fail($sformatf("result %0d after the release is not an estimate: %s", i,
                       describe_word(result_words[earlier + i])));

    // The rest drains with a random ready.
    ready_mode = READY_RANDOM;
    void'(send_window(duplicate, null));
    wait_drained(120000);
    check_counters("after the drain");
    check_outcomes(1'b1);
  endtask

  // ==========================================================================
  // Rejection during a dispatch decision
  // ==========================================================================

  // One rejected report in the FIFO holds a batch of four back. Taking it
  // starts the decision, and a second rejection arrives while the decision
  // runs. It must wait in the holding register until the four estimates
  // have left, with m_est_ready low throughout the batch.
  task automatic test_decision_reject();
    int          ids [LANES];
    int          waiting;
    int          earlier;
    longint      taken_at;
    stream_item  second;
    logic [31:0] value;

    bring_up(TEMPLATES_PRELOADED, 1'b1);
    ready_mode = READY_LOW;

    // Identifier 0 is as good as any other, and no other run reaches it.
    for (int i = 0; i < LANES; i++) begin
      ids[i] = i == 0 ? 0 : fresh_id();
      burst(ids[i], 1500000 + 10000 * i + choice.below(5000));
    end
    waiting = fresh_id();
    void'(announce(waiting, far_deadline()));
    void'(announce(waiting, far_deadline()));
    wait_stored(LANES, 20000);
    read_status(value);
    if (field(value, 20, 3) != 1 || value[0])
      fail($sformatf("STATUS %08h: expected one rejected report in the FIFO and no batch", value));

    // The report in the FIFO keeps dispatch off.
    reg_write(REG_CTRL, 32'h0);
    wait_dsp_cycles(500);
    read_status(value);
    if (value[0])
      fail("a batch started while the FIFO held a report");

    stream_gate(GATE_REJECT);
    second = announce(waiting, far_deadline());
    wait_dsp_cycles(2);
    earlier = result_words.size();
    ready_pulses = 1;
    while (result_words.size() == earlier)
      @(posedge dsp_clk);
    taken_at = dsp_cycle;
    if (result_words[earlier] != result_word(ST_REJECTED, waiting, 0, 0, 0, 0))
      fail($sformatf("the first report is %s", describe_word(result_words[earlier])));
    wait_dsp_cycles(10);
    gate_open[GATE_REJECT] = 1'b1;
    wait_item(second, 100);
    if (dsp_cycle - taken_at > 40)
      fail("the second rejection came too late to meet the decision");

    // Four estimates fill the FIFO; the report stays out.
    wait_batch_end(40000);
    wait_dsp_cycles(200);
    read_status(value);
    if (field(value, 20, 3) != FIFO_DEPTH || field(value, 23, 3) != 0 || value[0])
      fail($sformatf("after the batch STATUS is %08h, expected four estimates in the FIFO", value));
    check_counters("with the second rejection held");

    earlier = result_words.size();
    ready_mode = READY_ALWAYS;
    wait_results(earlier + LANES + 1, 2000);
    for (int i = 0; i < LANES; i++)
      if (result_words[earlier + i][63:62] != ST_ESTIMATE || int'(result_words[earlier + i][61:54]) != ids[i])
        fail($sformatf("result %0d after the release is %s, expected the estimate of id %0d", i,
                       describe_word(result_words[earlier + i]), ids[i]));
    if (result_words[earlier + LANES] != result_word(ST_REJECTED, waiting, 0, 0, 0, 0))
      fail($sformatf("the report after the estimates is %s", describe_word(result_words[earlier + LANES])));

    // Identifiers used again: one whose burst left at dispatch, and one whose
    // first window is still stored. Only a waiting entry rejects its identifier.
    reg_write(REG_CTRL, 32'h1);
    void'(send_window(waiting, null));
    void'(announce(ids[1], far_deadline()));
    void'(send_window(ids[1], null));
    wait_stored(2, 5000);
    void'(announce(waiting, far_deadline()));
    void'(send_window(waiting, null));
    wait_stored(3, 5000);
    reg_write(REG_CTRL, 32'h0);
    wait_drained(60000);
    if (model.reject_count != 2)
      fail("the scenario did not reject exactly twice");
    check_counters("after the rejection during the decision");
    check_outcomes(1'b1);
  endtask

  // ==========================================================================
  // Order of windows, drops and the table limit
  // ==========================================================================

  task automatic test_order_drop();
    int          ids [$];
    int          shuffled [$];
    int          extra [4];
    int          rejected;
    int          swap;
    int          other;
    logic [31:0] value;

    bring_up(TEMPLATES_PRELOADED, 1'b1);

    // DESC_DEPTH + 1 announcements ahead: the last one is rejected.
    for (int i = 0; i <= DESC_DEPTH; i++) begin
      ids.push_back(fresh_id());
      void'(announce(ids[i], far_deadline()));
    end
    rejected = ids[DESC_DEPTH];
    wait_results(1, 5000);
    if (result_words[0] != result_word(ST_REJECTED, rejected, 0, 0, 0, 0))
      fail($sformatf("the report of the announcement beyond the table is %s", describe_word(result_words[0])));
    read_status(value);
    if (field(value, 14, 6) != DESC_DEPTH)
      fail($sformatf("STATUS shows %0d table entries with the table full", field(value, 14, 6)));

    // Windows of different bursts out of order, a window nobody announced,
    // and the window of the rejected announcement.
    for (int i = 0; i < DESC_DEPTH; i++)
      shuffled.push_back(ids[i]);
    for (int i = 0; i < DESC_DEPTH; i++) begin
      other = choice.below(DESC_DEPTH);
      swap = shuffled[i];
      shuffled[i] = shuffled[other];
      shuffled[other] = swap;
    end
    void'(send_window(250, null));
    void'(send_window(rejected, null, 1'b1, 1'b0));
    for (int i = 0; i < SLOTS; i++)
      void'(send_window(shuffled[i], null, i % 2, i % 3 == 0));
    wait_stream_idle(20000);
    wait_stored(SLOTS, 5000);
    check_counters("after two dropped windows");
    if (model.drop_count != 2)
      fail("the scenario did not drop two windows");

    // With four bursts in the lanes and eight stored, the DESC_DEPTH - 8
    // limit on announcements ahead gives no rejection.
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h0);
    wait_dispatched(2000);
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < 4; i++) begin
      extra[i] = fresh_id();
      void'(announce(extra[i], far_deadline()));
    end
    for (int i = SLOTS; i < SLOTS + 4; i++)
      void'(send_window(shuffled[i], null));
    wait_stream_idle(20000);
    wait_dsp_cycles(100);
    read_status(value);
    if (field(value, 14, 6) != DESC_DEPTH || field(value, 10, 4) != SLOTS)
      fail($sformatf("STATUS %08h: expected a full table with eight stored and four in the lanes", value));
    check_counters("at the announcement limit");
    if (model.reject_count != 1)
      fail("an announcement within the limit was rejected");

    // A second batch shows that later bursts are unaffected; the rest of the
    // table then expires at once through BATCH_LATENCY.
    wait_batch_end(40000);
    reg_write(REG_CTRL, 32'h0);
    wait_dispatched(2000);
    reg_write(REG_BATCH_LATENCY, 32'h00FF_FFFF);
    wait_drained(60000);
    check_counters("after the table expired");
    check_outcomes(1'b1);
  endtask

  // ==========================================================================
  // Deadlines and expiry
  // ==========================================================================

  task automatic test_deadlines();
    int          infeasible;
    int          feasible [4];
    int          filler [8];
    int          held;
    int          waiting;
    int          writing;
    int          shorter;
    stream_item  held_item;
    stream_item  sticky_item;
    logic [31:0] value;
    int          count;
    int          earlier;

    bring_up(TEMPLATES_PRELOADED, 1'b1);

    // One infeasible and four feasible bursts: the infeasible one misses and
    // the batch takes the other four.
    infeasible = fresh_id();
    burst(infeasible, BATCH_LATENCY_RST + 15000);
    for (int i = 0; i < 4; i++) begin
      feasible[i] = fresh_id();
      burst(feasible[i], 300000 + 20000 * i + choice.below(1000));
    end
    wait_results(1, 30000);
    if (result_words[0] != result_word(ST_MISSED, infeasible, 0, 0, 0, 0))
      fail($sformatf("the infeasible burst gave %s", describe_word(result_words[0])));
    reg_write(REG_CTRL, 32'h0);
    wait_dispatched(2000);
    reg_write(REG_CTRL, 32'h1);

    // An announcement held at the port while every slot is full; its deadline
    // passes during the wait.
    for (int i = 0; i < 8; i++) begin
      filler[i] = fresh_id();
      burst(filler[i], far_deadline());
    end
    held = fresh_id();
    held_item = announce(held, BATCH_LATENCY_RST + 3000);
    void'(send_window(held, null));
    waiting = fresh_id();
    void'(announce(waiting, BATCH_LATENCY_RST + 5000));
    wait_batch_end(40000);
    wait_dsp_cycles(2000);
    if (held_item.done)
      fail("the announcement entered while all capture slots were full");
    reg_write(REG_CTRL, 32'h0);
    wait_dispatched(2000);
    reg_write(REG_CTRL, 32'h1);
    wait_item(held_item, 5000);
    wait_stream_idle(5000);
    wait_batch_end(40000);
    wait_dsp_cycles(500);
    count = 0;
    foreach (result_words[i])
      if (result_words[i][63:62] == ST_MISSED &&
          (int'(result_words[i][61:54]) == held || int'(result_words[i][61:54]) == waiting))
        count++;
    if (count != 2)
      fail("the held announcement and the waiting entry were not both reported missed");

    // An entry that expires while its window is written is retired after the
    // window ends. A shorter BATCH_LATENCY makes a near deadline feasible.
    reg_write(REG_BATCH_LATENCY, 32'd20000);
    writing = fresh_id();
    burst(writing, 20000 + 300);
    shorter = fresh_id();
    burst(shorter, 30000);
    wait_stream_idle(5000);
    wait_dsp_cycles(200);
    reg_write(REG_CTRL, 32'h0);
    wait_dispatched(2000);
    reg_write(REG_BATCH_LATENCY, 32'h00FF_FFFF);
    wait_drained(60000);
    if (model.outcome[held_item.serial] != OUTCOME_MISSED)
      fail("the held announcement was not missed");

    // An entry found late stays expired after BATCH_LATENCY is lowered. Four
    // missed reports fill the FIFO first, so that it cannot retire when it is
    // found late. Six waiting entries ahead of it put it at table index 6.
    ready_mode = READY_LOW;
    earlier = result_words.size();
    for (int i = 0; i < FIFO_DEPTH; i++)
      void'(announce(fresh_id(), far_deadline()));
    wait_status(32'h007F_C000, FIFO_DEPTH << 20, 5000, "a FIFO full of missed reports and an empty table");
    reg_write(REG_BATCH_LATENCY, BATCH_LATENCY_RST);
    for (int i = 0; i < 6; i++)
      void'(announce(fresh_id(), far_deadline()));
    sticky_item = announce(fresh_id(), BATCH_LATENCY_RST + 3000);
    void'(send_window(sticky_item.id, null));
    wait_stream_idle(5000);
    wait_dsp_cycles(3000);
    read_status(value);
    if (field(value, 14, 6) != 7 || field(value, 10, 4) != 1)
      fail($sformatf("STATUS %08h: expected seven table entries, one stored", value));
    reg_write(REG_BATCH_LATENCY, 32'd1000);
    ready_mode = READY_ALWAYS;
    wait_results(earlier + FIFO_DEPTH + 1, 3000);
    if (result_words.size() > earlier + FIFO_DEPTH &&
        result_words[earlier + FIFO_DEPTH] !== result_word(ST_MISSED, sticky_item.id, 0, 0, 0, 0))
      fail($sformatf("the entry found late before BATCH_LATENCY fell gave %s",
                     describe_word(result_words[earlier + FIFO_DEPTH])));
    ready_mode = READY_LOW;
    reg_write(REG_BATCH_LATENCY, 32'h00FF_FFFF);
    ready_mode = READY_ALWAYS;
    wait_drained(20000);
    check_counters("after the deadline cases");
    check_outcomes(1'b1);
  endtask

  // ==========================================================================
  // dsp reset alone
  // ==========================================================================

  task automatic test_dsp_reset();
    int          ids [8];
    int          after [3];
    logic [31:0] value;
    logic [31:0] unused;
    int          ticket;
    int          response;
    int          sampled;
    realtime     asserted_ns;

    bring_up(TEMPLATES_PRELOADED, 1'b1);
    for (int i = 0; i < 8; i++) begin
      ids[i] = fresh_id();
      burst(ids[i], far_deadline());
    end
    wait_stored(SLOTS, 20000);
    reg_write(REG_CTRL, 32'h0);
    wait_dispatched(2000);
    for (int i = 0; i < 2; i++)
      burst(fresh_id(), far_deadline());

    // Reset in mid-window and mid-batch; the flag and ERROR during it
    while (window_beat < 200)
      @(posedge dsp_clk);
    @(posedge dsp_clk);
    #1.0;
    stream_queue.delete();
    fork
      dsp_reset_pulse(160.0);
      begin
        wait_hclk_cycles(2);
        reg_read(REG_HSTATUS, value);
        if (value[0] != 1'b1)
          fail("DSP_IN_RESET is not set during the dsp reset");
        reg_read(REG_STATUS, value, RESP_ERROR);
      end
    join
    wait_dsp_ready();
    reg_write(REG_BATCH_LATENCY, BATCH_LATENCY_RST);
    check_reset_values("after a dsp reset");
    reg_read(REG_TIME, value);
    if (value > 2000)
      fail($sformatf("TIME is %0d just after the dsp reset", value));

    // Windows arriving before software releases the lanes wait for it.
    for (int i = 0; i < 3; i++) begin
      after[i] = fresh_id();
      burst(after[i], BATCH_LATENCY_RST + 80000 + 1000 * i);
    end
    wait_stream_idle(5000);
    wait_dsp_cycles(3000);
    read_status(value);
    if (value[0] || field(value, 10, 4) != 3)
      fail($sformatf("STATUS %08h before the lanes were released", value));
    power_up(1'b0);
    wait_drained(50000);
    note_batch_cycles();

    // A reset at each cycle of a register access that crosses to dsp_clk
    for (int k = 0; k < 24; k++) begin
      sampled = ahb_sampled;
      ticket = ahb_post(k % 2 == 0, k % 4 == 0 ? REG_BATCH_LATENCY : REG_IRQ_ENABLE, 1000 + k, -1);
      while (ahb_sampled <= sampled)
        @(posedge hclk);
      wait_dsp_cycles(k);
      #1.0;
      asserted_ns = $realtime;
      fork
        dsp_reset_pulse(160.0);
        ahb_wait(ticket, unused, response);
      join
      if (response == RESP_OKAY && ahb_done_ns[ticket] > asserted_ns + 2.0 * hclk_period)
        fail($sformatf("an access ended OKAY %0.1f ns after the dsp reset asserted", ahb_done_ns[ticket] - asserted_ns));
      wait_dsp_ready();
      reg_expect(REG_BATCH_LATENCY, BATCH_LATENCY_RST, 32'hFFFF_FFFF, "a write cut by the dsp reset");
      reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "a write cut by the dsp reset");
    end

    // Both resets together at their minimum length, then a batch
    @(posedge dsp_clk);
    #1.0;
    fork
      dsp_reset_pulse(160.0);
      hreset_pulse(8);
    join
    wait_dsp_ready();
    check_reset_values("after both resets");
    power_up(1'b1);
    for (int i = 0; i < 2; i++)
      burst(fresh_id(), BATCH_LATENCY_RST + 60000 + 1000 * i);
    wait_stored(2, 5000);
    reg_write(REG_CTRL, 32'h0);
    wait_drained(50000);
    check_counters("after the resets");
    check_outcomes(1'b1);
  endtask

  // ==========================================================================
  // AHB reset alone
  // ==========================================================================

  task automatic test_ahb_reset();
    int          ids [8];
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] seen;
    int          ticket;
    int          response;
    int          sampled;
    int          probe;
    logic [31:0] written;

    bring_up(TEMPLATES_PRELOADED, 1'b1);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    for (int i = 0; i < 8; i++) begin
      ids[i] = fresh_id();
      burst(ids[i], far_deadline());
    end
    void'(send_window(251, null));
    wait_stored(SLOTS, 20000);
    reg_write(REG_CTRL, 32'h0);
    wait_dispatched(2000);
    for (int i = 0; i < 4; i++)
      burst(fresh_id(), far_deadline(), null, i == 1, i == 2);

    // Resets in mid-window and in mid-batch, with accesses in flight
    while (window_beat < 100)
      @(posedge dsp_clk);
    void'(ahb_post(1'b0, REG_STATUS, '0, -1));
    hreset_pulse(8);
    while (window_beat < 300)
      @(posedge dsp_clk);
    hreset_pulse(8);

    // A reset at each cycle of an access that crosses to dsp_clk. After each
    // release, an address phase in the first cycle after the synchronized
    // release is served, and one in the cycle after the pin rises is not taken.
    for (int k = 0; k < 16; k++) begin
      sampled = ahb_sampled;
      written = 36000 + 8 * (k + 1);
      ticket = ahb_post(1'b1, REG_BATCH_LATENCY, written, -1);
      while (ahb_sampled <= sampled)
        @(posedge hclk);
      wait_hclk_cycles(k);
      if (k % 2 == 1)
        void'(ahb_post(1'b1, REG_BATCH_LATENCY, 32'd1234, -1, 3'd2, 2'd2, 0));
      probe = ahb_post(1'b0, REG_BATCH_LATENCY, '0, RESP_OKAY, 3'd2, 2'd2, 2);
      hreset_pulse(8);
      ahb_wait(ticket, unused, response);
      ahb_wait(probe, seen, response);
      if (seen != written && seen != model.batch_latency)
        fail($sformatf("BATCH_LATENCY reads %0d in the first cycle after an hresetn that cut its write of %0d",
                       seen, written));
      wait_hclk_cycles(40);
      reg_read(REG_BATCH_LATENCY, value);
      if (value != seen)
        fail($sformatf("BATCH_LATENCY moved from %0d to %0d after an hresetn cut its write of %0d", seen, value,
                       written));
      model.set_batch_latency(int'(value));
    end
    reg_write(REG_BATCH_LATENCY, BATCH_LATENCY_RST);

    // The dsp side went on: every burst is estimated.
    wait_drained(120000);
    check_counters("after the AHB resets");
    check_outcomes(1'b1);
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  // The top tests seven memories in turn with 5,120 operations each. START
  // takes effect a few cycles before its write completes, and DONE is seen
  // up to one poll late.
  localparam int BIST_CYCLES_MIN = 7 * 5120 - 40;
  localparam int BIST_CYCLES_MAX = 7 * 5120 + 400;

  task automatic run_mbist(string what, logic [18:0] expected);
    logic [31:0] value;
    longint      start;
    clear_bist_trace();
    reg_write(REG_MBIST_CTRL, 32'h0);
    reg_read(REG_MBIST_STATUS, value);
    if (value[1] !== 1'b0)
      fail($sformatf("%s: a write of 0 to MBIST_CTRL started BIST", what));
    reg_write(REG_MBIST_CTRL, 32'h1);
    model.set_test(1'b1, 1'b1);
    start = dsp_cycle;
    reg_read(REG_MBIST_STATUS, value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("%s: MBIST_STATUS is %08h just after the start", what, value));
    reg_write(REG_MBIST_CTRL, 32'h1, RESP_ERROR);
    reg_expect(REG_MBIST_CTRL, 32'h0, 32'hFFFF_FFFF, "MBIST_CTRL reads 0");
    reg_read(TEMPLATE_BASE, value, RESP_ERROR);
    forever begin
      wait_hclk_cycles(16);
      reg_read(REG_MBIST_STATUS, value);
      if (value[0])
        break;
      if (dsp_cycle - start > 60000) begin
        fail($sformatf("%s: memory BIST did not finish", what));
        break;
      end
    end
    model.set_test(1'b1, 1'b0);
    model.irq_status[0] = 1'b1;
    note($sformatf("%s: MBIST_STATUS %08h after %0d cycles", what, value, dsp_cycle - start));
    if (dsp_cycle - start < BIST_CYCLES_MIN || dsp_cycle - start > BIST_CYCLES_MAX)
      fail($sformatf("%s: memory BIST took %0d cycles", what, dsp_cycle - start));
    // Four-state compare, so that an unknown bit fails
    if (value !== {5'd0, expected, 5'd0, |expected, 2'b01})
      fail($sformatf("%s: MBIST_STATUS %08h, expected fail bits %05h", what, value, expected));
  endtask

  task automatic test_mbist();
    int          top_order [$];
    int          lane_order [4][$];
    int          lane;
    int          position;
    stream_item  expired_item;
    logic [18:0] expected;
    logic [31:0] value;

    // A batch first, so that the lanes hold data and their last command
    bring_up(TEMPLATES_PRELOADED, 1'b1);
    for (int i = 0; i < LANES; i++)
      burst(fresh_id(), far_deadline());
    wait_stored(LANES, 20000);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h0);
    wait_drained(50000);
    reg_write(REG_CTRL, 32'h1);
    wait_dsp_cycles(1000);

    // Test mode holds dispatch. The window stored now expires during BIST,
    // since BIST clears its capture memory.
    test_mode = 1'b1;
    model.set_test(1'b1, 1'b0);
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, "MBIST_STATUS before the first start");
    expired_item = announce(fresh_id(), BATCH_LATENCY_RST + 30000);
    void'(send_window(expired_item.id, null));
    wait_stream_idle(5000);
    wait_dsp_cycles(1000);
    read_status(value);
    if (value[0] || field(value, 10, 4) != 1)
      fail($sformatf("STATUS %08h with a stored window in test mode", value));
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    irq_checks = 1'b0;

    run_mbist("clean", '0);
    if (!irq)
      fail("irq is low with MBIST_DONE enabled");
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "MBIST_DONE");
    reg_write(REG_IRQ_STATUS, 32'h1);
    model.irq_status[0] = 1'b0;

    // Each macro was reached through its BIST port; the order of first access
    // tells which fail bit belongs to it.
    if (macro_path.size() != 19)
      fail($sformatf("%0d memory models in the design, expected 19", macro_path.size()));
    foreach (macro_path[number]) begin
      if (macro_bist_reads[number] != 2560)
        fail($sformatf("%s saw %0d BIST reads, March C- makes 2,560", macro_path[number], macro_bist_reads[number]));
      lane = -1;
      for (int k = 0; k < LANES; k++)
        if (macro_path[number].len() > 0 && index_of(macro_path[number], $sformatf("u_lane%0d", k)) >= 0)
          lane = k;
      if (lane < 0) begin
        position = 0;
        while (position < top_order.size() && macro_bist_first[top_order[position]] < macro_bist_first[number])
          position++;
        top_order.insert(position, number);
      end else begin
        position = 0;
        while (position < lane_order[lane].size() &&
               macro_bist_first[lane_order[lane][position]] < macro_bist_first[number])
          position++;
        lane_order[lane].insert(position, number);
      end
    end
    if (top_order.size() != 7)
      fail($sformatf("%0d top memories, expected 7", top_order.size()));
    for (int k = 0; k < LANES; k++)
      if (lane_order[k].size() != 3)
        fail($sformatf("%0d memories in lane %0d, expected 3", lane_order[k].size(), k));
    foreach (top_order[i])
      if (macro_width[top_order[i]] != 64)
        fail($sformatf("top memory %s is not 64 bits wide", macro_path[top_order[i]]));

    // One faulty cell in each kind of lane memory and in three top memories.
    // The transition cell cannot rise, so only the r1 of the third element
    // finds it. A late cell is found only by the last element: at the top at
    // its very last read, and in lane 0 at its first read, which follows the
    // last write of the element before. A stuck-at-1 cell is the only nonzero
    // word left afterwards.
    if (failures == 0) begin
      plant(lane_order[0][2], 0,   12, 1'b1, FAULT_LATE);
      plant(lane_order[1][0], 5,   3,  1'b1);
      plant(lane_order[2][1], 300, 7,  1'b0);
      plant(lane_order[3][2], 400, 20, 1'b1);
      plant(top_order[2],     258, 50, 1'b0, FAULT_TRANSITION);
      plant(top_order[5],     17,  40, 1'b0);
      plant(top_order[0],     511, 9,  1'b1, FAULT_LATE);
      foreach (planted[i])
        note($sformatf("planted fault in %s", macro_path[planted[i].macro]));
      expected = '0;
      expected[15 + 3 * 0 + 2 - 8] = 1'b1;
      expected[15 + 3 * 1 + 0 - 8] = 1'b1;
      expected[15 + 3 * 2 + 1 - 8] = 1'b1;
      expected[15 + 3 * 3 + 2 - 8] = 1'b1;
      expected[8 + 2 - 8]          = 1'b1;
      expected[8 + 5 - 8]          = 1'b1;
      expected[8 + 0 - 8]          = 1'b1;
      run_mbist("faults in seven memories", expected);
      foreach (macro_path[number])
        if (macro_nonzero[number] != (number == lane_order[1][0] || number == lane_order[3][2] ? 1 : 0))
          fail($sformatf("%s holds %0d nonzero words after BIST with faults", macro_path[number],
                         macro_nonzero[number]));
      clear_faults();
      run_mbist("clean again", '0);
    end

    // Memories hold zeros afterwards, templates included.
    foreach (macro_path[number])
      if (macro_nonzero[number] != 0)
        fail($sformatf("%s holds %0d nonzero words after BIST", macro_path[number], macro_nonzero[number]));
    for (int i = 0; i < 16; i++)
      reg_expect(TEMPLATE_BASE + 16'(choice.below(3) * 16'h1000 + choice.below(1024) * 4), 32'h0,
                 32'hFFFF_FFFF, "a template word after BIST");

    // START is refused outside test mode.
    reg_write(REG_CTRL, 32'h1);
    test_mode = 1'b0;
    model.set_test(1'b0, 1'b0);
    reg_write(REG_MBIST_CTRL, 32'h1, RESP_ERROR);
    irq_checks = 1'b1;
    if (model.outcome[expired_item.serial] != OUTCOME_MISSED)
      fail("the window stored in test mode was not missed");

    // Templates again, then a batch whose butterflies saturate in every lane
    fill_templates(shadow, 1'b1);
    for (int i = 0; i < LANES; i++)
      burst(fresh_id(), far_deadline(), saturating_window(i));
    wait_stored(LANES, 20000);
    reg_write(REG_CTRL, 32'h0);
    wait_drained(50000);
    check_counters("after BIST");
    check_outcomes(1'b1);
  endtask

  function automatic int index_of(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // ==========================================================================
  // Lanes off, power-up and power-down
  // ==========================================================================

  task automatic test_lanes_off();
    int          ids [$];
    int          short_id;
    int          duplicate;
    logic [31:0] value;
    longint      start;

    release_resets();
    check_reset_values("after power-on reset");
    fill_templates(shadow, 1'b1);

    // Traffic with the lanes off: windows wait and only reports leave.
    short_id = fresh_id();
    burst(short_id, BATCH_LATENCY_RST + 8000);
    for (int i = 0; i < 9; i++) begin
      ids.push_back(fresh_id());
      void'(announce(ids[i], far_deadline()));
    end
    duplicate = ids[8];
    void'(announce(duplicate, far_deadline()));
    for (int i = 0; i < 9; i++)
      void'(send_window(ids[i], null));
    start = dsp_cycle;
    watch_status = 1'b1;
    while (dsp_cycle - start < 20000) begin
      wait_fresh_status();
      if (last_status[0])
        fail("a batch ran with the lanes off");
    end
    watch_status = 1'b0;
    wait_all_ahb();
    foreach (result_words[i])
      if (result_words[i][63:62] == ST_ESTIMATE)
        fail("an estimate came with the lanes off");
    check_counters("with the lanes off");

    // Power-up as the power manager does it
    reg_write(REG_POWER, 32'h1);
    wait_hclk_cycles(8);
    reg_write(REG_POWER, 32'h0);
    reg_write(REG_CTRL, 32'h0);
    wait_dispatched(2000);

    // The lanes cannot be isolated or reset under a running batch.
    reg_write(REG_POWER, 32'h1, RESP_ERROR);
    reg_write(REG_POWER, 32'h2, RESP_ERROR);
    reg_write(REG_POWER, 32'h3, RESP_ERROR);
    reg_expect(REG_POWER, 32'h0, 32'hFFFF_FFFF, "POWER after refused writes");

    // Power-down, traffic while off, and power-up again
    reg_write(REG_CTRL, 32'h1);
    wait_batch_end(40000);
    reg_write(REG_POWER, 32'h1);
    reg_write(REG_POWER, 32'h3);
    for (int i = 0; i < 2; i++)
      burst(fresh_id(), far_deadline());
    wait_dsp_cycles(3000);
    read_status(value);
    if (value[0])
      fail("a batch started after the power-down");
    reg_write(REG_POWER, 32'h1);
    wait_hclk_cycles(8);
    reg_write(REG_POWER, 32'h0);
    reg_write(REG_CTRL, 32'h0);
    wait_drained(120000);
    check_counters("after power-up");
    check_outcomes(1'b1);
  endtask

  // ==========================================================================
  // Registers and template reload
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] later;
    logic [31:0] unused;
    int          response;
    int          ticket;
    logic [15:0] unmapped [9] = '{16'h0008, 16'h00FC, 16'h013C, 16'h0200, 16'h1000, 16'h3FFC, 16'h7000, 16'h7FFC,
                                  16'hFFFC};
    logic [15:0] read_only [6] = '{REG_ID, REG_HSTATUS, REG_STATUS, REG_BATCH_CYCLES, REG_TIME, REG_MBIST_STATUS};

    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value, RESP_ERROR);
      reg_write(unmapped[i], 32'hFFFF_FFFF, RESP_ERROR);
    end
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF, RESP_ERROR);

    // Sizes other than a word, unaligned addresses, IDLE and BUSY
    ahb_wait(ahb_post(1'b0, REG_ID, '0, RESP_ERROR, 3'd0), value, response);
    ahb_wait(ahb_post(1'b0, REG_ID, '0, RESP_ERROR, 3'd1), value, response);
    ahb_wait(ahb_post(1'b1, REG_BATCH_LATENCY, 32'd5, RESP_ERROR, 3'd1), value, response);
    ahb_wait(ahb_post(1'b1, REG_BATCH_LATENCY, 32'd6, RESP_ERROR, 3'd3), value, response);
    ahb_wait(ahb_post(1'b0, 16'h0102, '0, RESP_ERROR), value, response);
    ahb_wait(ahb_post(1'b1, REG_BATCH_LATENCY + 16'd1, 32'd7, RESP_ERROR), value, response);
    ahb_wait(ahb_post(1'b1, REG_BATCH_LATENCY, 32'd8, RESP_OKAY, 3'd2, 2'd0), value, response);
    ahb_wait(ahb_post(1'b0, REG_BATCH_LATENCY, '0, RESP_OKAY, 3'd2, 2'd1), value, response);
    reg_expect(REG_BATCH_LATENCY, BATCH_LATENCY_RST, 32'hFFFF_FFFF, "after refused and idle writes");

    // Another slave's wait state holds the address phase.
    ticket = ahb_post(1'b1, REG_IRQ_ENABLE, 32'h5, RESP_OKAY);
    @(posedge hclk);
    #1.0;
    other_slave_wait = 1'b1;
    wait_hclk_cycles(3);
    #1.0;
    other_slave_wait = 1'b0;
    ahb_wait(ticket, unused, response);
    reg_expect(REG_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "a write behind another slave's wait");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Reserved bits read 0; counters clear on any write.
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reserved bits");
    reg_write(REG_BATCH_LATENCY, 32'hFFFF_FFFF);
    reg_expect(REG_BATCH_LATENCY, 32'h00FF_FFFF, 32'hFFFF_FFFF, "BATCH_LATENCY width");
    reg_write(REG_BATCH_LATENCY, BATCH_LATENCY_RST);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h1F, 32'hFFFF_FFFF, "IRQ_ENABLE width");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_LEVEL_FLOOR, 32'h0, 32'hFFFF_FFFF, "LEVEL_FLOOR reset value");
    reg_write(REG_LEVEL_FLOOR, 32'hFFFF_FFFF);
    reg_expect(REG_LEVEL_FLOOR, 32'h3F, 32'hFFFF_FFFF, "LEVEL_FLOOR width");
    reg_write(REG_LEVEL_FLOOR, 32'hAAAA_AA95);
    reg_expect(REG_LEVEL_FLOOR, 32'h15, 32'hFFFF_FFFF, "LEVEL_FLOOR read-back");
    reg_write(REG_LEVEL_FLOOR, 32'h0);
    reg_write(REG_DROP_COUNT, 32'h1234);
    reg_expect(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "a counter write clears");
    reg_read(REG_TIME, value);
    wait_dsp_cycles(1000);
    reg_read(REG_TIME, later);
    if (later - value < 990 || later - value > 1200 || later[31:26] != 0)
      fail($sformatf("TIME moved from %0d to %0d over 1,000 cycles", value, later));

    // Templates only while TPL_READY, and MBIST only in test mode
    reg_write(TEMPLATE_BASE, 32'h1, RESP_ERROR);
    reg_read(TEMPLATE_BASE + 16'h2004, value, RESP_ERROR);
    reg_write(REG_MBIST_CTRL, 32'h1, RESP_ERROR);
    reg_expect(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, "MBIST_STATUS after a refused start");
    reg_expect(REG_MBIST_CTRL, 32'h0, 32'hFFFF_FFFF, "a write-only register reads 0");
  endtask

  task automatic test_template();
    int            ids [$];
    int            headroom [3] = '{0, 1, 0};
    template_image reload;
    logic [31:0]   value;
    int            index;

    release_resets();
    check_reset_values("after power-on reset");
    test_registers();
    load_templates(shadow, 1'b1);
    reg_write(REG_CTRL, 32'h3);
    for (int i = 0; i < 6; i++) begin
      index = choice.below(N_POINTS);
      reg_expect(TEMPLATE_BASE + 16'(i % 3 * 16'h1000 + index * 8 + i % 2 * 4), shadow.word[i % 3][index][i % 2 * 32 +: 32],
                 32'hFFFF_FFFF, "template read-back");
    end
    power_up(1'b1);
    reg_write(REG_IRQ_ENABLE, 32'h1E);

    // Sustained traffic; the load is asked for during a batch.
    for (int i = 0; i < 16; i++) begin
      ids.push_back(fresh_id());
      void'(announce(ids[i], 1500000 + 10000 * i + choice.below(5000)));
    end
    for (int i = 0; i < 16; i++)
      void'(send_window(ids[i], null));
    wait_stored(SLOTS, 20000);
    reg_write(REG_CTRL, 32'h0);
    wait_dispatched(2000);
    reg_write(REG_CTRL, 32'h2);
    read_status(value);
    if (value[1])
      fail("TPL_READY is high while a batch runs");
    reg_write(TEMPLATE_BASE + 16'h1008, 32'hDEAD_BEEF, RESP_ERROR);
    wait_status(32'h3, 32'h2, 40000, "TPL_READY after the batch");
    wait_dsp_cycles(1000);
    read_status(value);
    if (value[0])
      fail("a batch started while TPL_LOAD was set");

    // Candidate 1 gets a template at half scale.
    reload = signal.templates(headroom);
    for (int k = 0; k < N_POINTS; k++)
      for (int h = 0; h < 2; h++)
        void'(ahb_post(1'b1, TEMPLATE_BASE + 16'(16'h1000 + k * 8 + h * 4), reload.word[1][k][h * 32 +: 32], RESP_OKAY));
    wait_all_ahb();
    for (int i = 0; i < 4; i++) begin
      index = choice.below(N_POINTS);
      reg_expect(TEMPLATE_BASE + 16'(16'h1000 + index * 8 + i % 2 * 4), reload.word[1][index][i % 2 * 32 +: 32],
                 32'hFFFF_FFFF, "reloaded template read-back");
    end
    reg_write(REG_CTRL, 32'h0);
    wait_drained(120000);

    // irq and its clear
    void'(send_window(252, null));
    wait_stream_idle(2000);
    wait_dsp_cycles(100);
    wait_hclk_cycles(6);
    if (!irq)
      fail("irq is low after a drop with DROPPED enabled");
    reg_write(REG_IRQ_STATUS, 32'h2);
    wait_hclk_cycles(5);
    if (irq)
      fail("irq stayed high after IRQ_STATUS was cleared");
    check_counters("after the template reload");
    check_outcomes(1'b1);
  endtask

  // ==========================================================================
  // Peak level over a range of window scales
  // ==========================================================================

  // Windows are scaled after the sanity check, from clipping down to zero, so
  // that the levels spread over the low end and take both values of the bit
  // below the leading one. With these templates no level above about 29 can
  // be reached, and the saturation is left to the unit testbench.
  task automatic test_levels();
    real         scale [8] = '{1.25, 5.0, 1.0, 0.7, 0.35, 0.12, 0.03, 0.0};
    int          ids [8];
    burst_window window;

    bring_up(TEMPLATES_PRELOADED, 1'b1);
    for (int i = 0; i < 8; i++) begin
      ids[i] = fresh_id();
      void'(announce(ids[i], 1500000 + 10000 * i + choice.below(5000)));
    end
    for (int i = 0; i < 8; i++) begin
      window = new_window(i);
      for (int n = 0; n < N_POINTS; n++) begin
        window.samples.re[n] = sat16(longint'(window.samples.re[n] * scale[i]));
        window.samples.im[n] = sat16(longint'(window.samples.im[n] * scale[i]));
      end
      void'(send_window(ids[i], window));
    end
    wait_stored(SLOTS, 20000);
    reg_write(REG_CTRL, 32'h0);
    wait_drained(120000);
    check_outcomes(1'b1);
  endtask

  // ==========================================================================
  // Level floor and weak estimates
  // ==========================================================================

  // Window scaled after the sanity check, with the level that the model gives it
  function automatic burst_window scaled_window(int kind, real scale, int id, output int level);
    burst_window window;
    estimate_t   value;
    window = new_window(kind);
    for (int n = 0; n < N_POINTS; n++) begin
      window.samples.re[n] = sat16(longint'(window.samples.re[n] * scale));
      window.samples.im[n] = sat16(longint'(window.samples.im[n] * scale));
    end
    value = estimator::estimate(window.samples, shadow, id);
    level = int'(value.word[5:0]);
    return window;
  endfunction

  // Results first to first + 3 are the batch's estimates in lane order.
  function automatic void check_floor(int first, int ids [LANES], int levels [LANES], int floor, string what);
    logic [63:0] word;
    int          status;
    for (int lane = 0; lane < LANES; lane++) begin
      if (first + lane >= result_words.size()) begin
        fail($sformatf("%s: no result for lane %0d", what, lane));
        return;
      end
      word   = result_words[first + lane];
      status = levels[lane] < floor ? ST_WEAK : ST_ESTIMATE;
      if (int'(word[63:62]) != status || int'(word[61:54]) != ids[lane] || int'(word[5:0]) != levels[lane])
        fail($sformatf("%s, lane %0d: %s, expected status %0d id %0d level %0d", what, lane, describe_word(word),
                       status, ids[lane], levels[lane]));
    end
  endfunction

  task automatic floor_write_back(logic [31:0] data, string what);
    reg_write(REG_LEVEL_FLOOR, data);
    reg_expect(REG_LEVEL_FLOOR, {26'd0, data[5:0]}, 32'hFFFF_FFFF, {"LEVEL_FLOOR ", what});
  endtask

  // Starts with no batch running and the FIFO empty, and ends in a dsp reset.
  task automatic floor_register_sequence();
    logic [31:0] value;
    logic [31:0] unused;
    int          response;
    int          ticket;
    int          sampled;

    // Write and read-back with the FIFO empty
    read_status(value);
    if (value[0] || field(value, 20, 3) != 0)
      fail($sformatf("STATUS %08h: expected no batch and an empty FIFO", value));
    floor_write_back(32'hFFFF_FFFF, "with every bit written");
    floor_write_back(32'h5555_5555, "with alternate bits");
    floor_write_back(32'hFFFF_FFEA, "with the other bits");
    ahb_wait(ahb_post(1'b1, REG_LEVEL_FLOOR, 32'h1, RESP_ERROR, 3'd0), unused, response);
    ahb_wait(ahb_post(1'b1, REG_LEVEL_FLOOR + 16'd2, 32'h1, RESP_ERROR), unused, response);
    reg_expect(REG_LEVEL_FLOOR, 32'h2A, 32'hFFFF_FFFF, "LEVEL_FLOOR after refused writes");

    // Lane power-down and power-up as the power manager does them
    reg_write(REG_CTRL, 32'h1);
    wait_status(32'h1, 32'h0, 40000, "BUSY low");
    reg_write(REG_POWER, 32'h1);
    reg_write(REG_POWER, 32'h3);
    reg_expect(REG_LEVEL_FLOOR, 32'h2A, 32'hFFFF_FFFF, "LEVEL_FLOOR after a lane power-down");
    floor_write_back(32'h0000_0017, "with the lanes off");
    reg_write(REG_POWER, 32'h1);
    wait_hclk_cycles(8);
    reg_write(REG_POWER, 32'h0);
    reg_expect(REG_LEVEL_FLOOR, 32'h17, 32'hFFFF_FFFF, "LEVEL_FLOOR after a lane power-up");
    floor_write_back(32'h0000_0028, "after a lane power-up");

    // An AHB reset alone keeps the floor.
    hreset_pulse(8);
    reg_expect(REG_LEVEL_FLOOR, 32'h28, 32'hFFFF_FFFF, "LEVEL_FLOOR after an AHB reset alone");

    // A dsp reset clears it, also in each cycle of a floor write.
    @(posedge dsp_clk);
    #1.0;
    dsp_reset_pulse(160.0);
    wait_dsp_ready();
    reg_expect(REG_LEVEL_FLOOR, 32'h0, 32'hFFFF_FFFF, "LEVEL_FLOOR after a dsp reset");
    for (int k = 0; k < 16; k++) begin
      sampled = ahb_sampled;
      ticket = ahb_post(1'b1, REG_LEVEL_FLOOR, 32'h3F, -1);
      while (ahb_sampled <= sampled)
        @(posedge hclk);
      wait_dsp_cycles(k);
      #1.0;
      fork
        dsp_reset_pulse(160.0);
        ahb_wait(ticket, unused, response);
      join
      wait_dsp_ready();
      reg_expect(REG_LEVEL_FLOOR, 32'h0, 32'hFFFF_FFFF, $sformatf("LEVEL_FLOOR write cut by a dsp reset %0d cycles in", k));
    end
    floor_write_back(32'h0000_0021, "after the dsp resets");
  endtask

  task automatic test_floor_register();
    release_resets();
    check_reset_values("after power-on reset");
    reg_expect(REG_LEVEL_FLOOR, 32'h0, 32'hFFFF_FFFF, "LEVEL_FLOOR after power-on reset");
    power_up(1'b1);
    floor_register_sequence();
  endtask

  // Three batches of windows whose levels the model gives beforehand, at
  // floors 0, 63 and the second highest level of the last batch. The first
  // waits in the FIFO while the floor rises above its levels, together with
  // a missed and a rejected report, which must stay as they are.
  task automatic test_floor();
    real         scale [3][LANES] = '{'{1.0, 0.35, 0.03, 0.0}, '{5.0, 1.25, 0.7, 0.12}, '{1.0, 0.7, 0.35, 0.12}};
    int          ids [3][LANES];
    int          levels [3][LANES];
    burst_window windows [3][LANES];
    int          sorted [$];
    int          middle;
    int          late;
    int          first;
    int          weak_expected;
    logic [63:0] held_word;
    logic [31:0] value;

    bring_up(TEMPLATES_PRELOADED, 1'b1);
    reg_expect(REG_LEVEL_FLOOR, 32'h0, 32'hFFFF_FFFF, "LEVEL_FLOOR after power-on reset");
    for (int b = 0; b < 3; b++)
      for (int lane = 0; lane < LANES; lane++) begin
        ids[b][lane] = fresh_id();
        windows[b][lane] = scaled_window(LANES * b + lane, scale[b][lane], ids[b][lane], levels[b][lane]);
      end
    for (int b = 0; b < 3; b++)
      for (int lane = 0; lane < LANES; lane++)
        void'(announce(ids[b][lane], 1500000 + 100000 * b + 10000 * lane + choice.below(5000)));
    for (int b = 0; b < 2; b++)
      for (int lane = 0; lane < LANES; lane++)
        void'(send_window(ids[b][lane], windows[b][lane]));
    note($sformatf("levels %p", levels));
    wait_stored(SLOTS, 20000);

    // Floor 0, the batch held with m_est_ready low
    ready_mode = READY_LOW;
    reg_write(REG_CTRL, 32'h0);
    wait_dispatched(2000);
    reg_write(REG_CTRL, 32'h1);
    wait_batch_end(40000);
    wait_dsp_cycles(100);
    read_status(value);
    if (field(value, 20, 3) != FIFO_DEPTH || m_est_valid !== 1'b1)
      fail($sformatf("STATUS %08h, m_est_valid %b: expected four estimates waiting", value, m_est_valid));
    held_word = m_est_data;

    // Floor 63 over the waiting batch; an announcement that expires at once
    // and its duplicate give reports behind it. The last batch's windows are
    // sent later, so that a free slot lets both announcements in.
    reg_write(REG_LEVEL_FLOOR, 32'd63);
    late = fresh_id();
    void'(announce(late, 1000));
    void'(announce(late, 1000));
    wait_stream_idle(2000);
    wait_dsp_cycles(200);
    if (m_est_valid !== 1'b1 || m_est_data !== held_word)
      fail($sformatf("the word at the port changed from %016h after the floor write", held_word));
    if (result_words.size() != 0)
      fail("a result left while m_est_ready was low");
    ready_mode = READY_ALWAYS;
    wait_results(LANES + 2, 5000);
    check_floor(0, ids[0], levels[0], 0, "batch written at floor 0");
    for (int i = LANES; i < LANES + 2 && i < result_words.size(); i++)
      if (result_words[i] !== result_word(ST_MISSED, late, 0, 0, 0, 0) &&
          result_words[i] !== result_word(ST_REJECTED, late, 0, 0, 0, 0))
        fail($sformatf("report %0d at floor 63 is %s, expected missed or rejected id %0d", i - LANES,
                       describe_word(result_words[i]), late));
    if (result_words.size() >= LANES + 2 && result_words[LANES][63:62] == result_words[LANES + 1][63:62])
      fail("the two reports at floor 63 have the same status");

    // Floor 63, every estimate weak
    first = result_words.size();
    reg_write(REG_CTRL, 32'h0);
    wait_dispatched(2000);
    reg_write(REG_CTRL, 32'h1);
    for (int lane = 0; lane < LANES; lane++)
      void'(send_window(ids[2][lane], windows[2][lane]));
    wait_results(first + LANES, 40000);
    check_floor(first, ids[1], levels[1], 63, "batch at floor 63");

    // Floor at the second highest level: one estimate at the floor and one
    // or two below it
    for (int lane = 0; lane < LANES; lane++)
      sorted.push_back(levels[2][lane]);
    sorted.rsort();
    middle = sorted[1];
    if (middle < 8 || middle > 55 || sorted[LANES - 1] >= middle)
      fail($sformatf("levels %p of the last batch leave no mid-range floor with a level below it", levels[2]));
    floor_write_back(middle, "before the last batch");
    wait_stored(LANES, 5000);
    first = result_words.size();
    reg_write(REG_CTRL, 32'h0);
    wait_drained(60000);
    check_floor(first, ids[2], levels[2], middle, $sformatf("batch at floor %0d", middle));

    weak_expected = LANES;
    for (int lane = 0; lane < LANES; lane++)
      weak_expected += int'(levels[2][lane] < middle);
    if (model.weak_taken != weak_expected)
      fail($sformatf("%0d weak estimates, expected %0d", model.weak_taken, weak_expected));
    if (model.floor_open != 0)
      fail($sformatf("%0d estimates could have met a floor write, so their status went unchecked", model.floor_open));
    check_counters("after the floor batches");
    check_outcomes(1'b1);

    floor_register_sequence();
  endtask

  // ==========================================================================
  // hresetn alone with a pipelined transfer
  // ==========================================================================

  localparam logic [31:0] PIPELINED_DATA   = 32'h0099_098B;
  localparam logic [31:0] PIPELINED_ENABLE = 32'h0000_000D;
  localparam logic [31:0] ENABLE_KEPT      = 32'h0000_0012;
  localparam int          CUT_STEPS        = 240;
  localparam real         CUT_STEP_NS      = 0.25;

  // hresetn at its minimum length, asserted cut_ns after the next hclk edge.
  // The task pauses for a moment after the assertion, because one simulator
  // otherwise applies it to the design only at the next hclk edge.
  task automatic hreset_cut(realtime cut_ns);
    @(posedge hclk);
    #(cut_ns);
    hresetn = 1'b0;
    #0.01;
    hreset_pulses++;
    hreset_length = 0;
    fork
      #(8.0 * hclk_period - 0.01) hresetn = 1'b1;
      while (!hresetn) begin
        @(posedge hclk or posedge hresetn);
        if (!hresetn)
          hreset_length++;
      end
    join
    hreset_length = 0;
  endtask

  // Response pins as the last hclk edge sampled them
  logic hready_sampled;
  logic hresp_sampled;

  always @(posedge hclk) begin
    hready_sampled <= ahb_hready;
    hresp_sampled  <= ahb_hresp;
  end

  // The pins are driven here as a pipelined master drives them. The next
  // address phase, a write of IRQ_ENABLE, is held on the bus from the first
  // transfer's sampling edge on, and each phase ends at an edge with
  // ahb_hready high, which the slave's reset gives at once. The pins change
  // half a nanosecond after each edge and the responses are read from the
  // sampled copies, because simulators differ in whether a task waiting on
  // an edge runs before or after the design's registers at that edge.
  task automatic pipelined_cut(bit first_write, realtime cut_ns, output int first_response,
                               output int second_response);
    wait_all_ahb();
    @(posedge hclk);
    #0.5;
    ahb_direct = 1'b1;
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= first_write ? REG_BATCH_LATENCY : REG_STATUS;
    ahb_htrans <= 2'd2;
    ahb_hwrite <= first_write;
    ahb_hsize  <= 3'd2;
    fork
      hreset_cut(cut_ns);
    join_none
    @(posedge hclk);
    #0.5;
    if (!hready_sampled)
      fail("the slave was not ready for the first transfer of the pipelined pair");

    // First transfer sampled, second held
    ahb_hwdata <= first_write ? PIPELINED_DATA : 32'(stream_random.next());
    ahb_haddr  <= REG_IRQ_ENABLE;
    ahb_hwrite <= 1'b1;
    do begin
      @(posedge hclk);
      #0.5;
    end while (!hready_sampled);
    first_response = hresp_sampled ? RESP_ERROR : RESP_OKAY;

    // Second transfer sampled inside the reset
    ahb_hwdata <= PIPELINED_ENABLE;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwrite <= 1'b0;
    do begin
      @(posedge hclk);
      #0.5;
    end while (!hready_sampled);
    second_response = hresp_sampled ? RESP_ERROR : RESP_OKAY;
    ahb_direct = 1'b0;
  endtask

  // hresetn is swept over the first 60 ns of a transfer that crosses to
  // dsp_clk, once behind a BATCH_LATENCY write and once behind a STATUS
  // read. Either may take effect once or not at all, and the IRQ_ENABLE
  // write that the reset cuts off never does.
  task automatic test_ahb_reset_pipeline();
    logic [31:0] latency;
    logic [31:0] enable;
    logic [31:0] old_latency;
    int          first_response;
    int          second_response;
    int          wrong;
    int          taken;
    bit          bad;
    realtime     cut_ns;
    string       what;
    string       cuts;

    release_resets();
    check_reset_values("after power-on reset");
    reg_write(REG_IRQ_ENABLE, ENABLE_KEPT);
    for (int variant = 0; variant < 2; variant++) begin
      what  = variant == 0 ? "BATCH_LATENCY write" : "STATUS read";
      wrong = 0;
      taken = 0;
      cuts  = "";
      for (int step = 0; step < CUT_STEPS; step++) begin
        cut_ns = CUT_STEP_NS * (real'(step) + 0.5);

        // Old value, also the last write's data ahead of the read
        old_latency = 32'd40005 + 32'(32 * step);
        reg_write(REG_BATCH_LATENCY, old_latency);

        // Idle hclk cycles move the phase of dsp_clk against the sampling
        // edge, since the sweep alone holds it nearly still.
        wait_hclk_cycles(step % 4);
        pipelined_cut(variant == 0, cut_ns, first_response, second_response);
        wait (hresetn === 1'b1);
        wait_hclk_cycles(4);
        reg_read(REG_BATCH_LATENCY, latency);
        reg_read(REG_IRQ_ENABLE, enable);
        model.set_batch_latency(int'(latency[23:0]));

        bad = 1'b0;
        if (first_response != RESP_OKAY || second_response != RESP_OKAY) begin
          fail($sformatf("responses %0d and %0d to a pipelined %s and IRQ_ENABLE write cut by hresetn at %0.3f ns",
                         first_response, second_response, what, cut_ns));
          bad = 1'b1;
        end
        if (latency !== old_latency && !(variant == 0 && latency === PIPELINED_DATA)) begin
          fail($sformatf("BATCH_LATENCY reads %08h, expected %08h%s, after hresetn at %0.3f ns into a pipelined %s",
                         latency, old_latency, variant == 0 ? " or 0099098b" : "", cut_ns, what));
          bad = 1'b1;
        end
        if (enable !== ENABLE_KEPT) begin
          fail($sformatf("IRQ_ENABLE reads %08h, expected %08h, after hresetn at %0.3f ns into a pipelined %s",
                         enable, ENABLE_KEPT, cut_ns, what));
          reg_write(REG_IRQ_ENABLE, ENABLE_KEPT);
          bad = 1'b1;
        end
        taken += int'(latency === PIPELINED_DATA);
        wrong += int'(bad);
        if (bad)
          cuts = {cuts, $sformatf(" %0.3f", cut_ns)};
      end
      note($sformatf("pipelined %s: %0d of %0d hresetn pulses went wrong, %0d writes took effect", what, wrong,
                     CUT_STEPS, taken));
      if (wrong > 0)
        note($sformatf("pipelined %s: wrong at these ns after the sampling edge:%s", what, cuts));
    end

    // The slave serves as before.
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_BATCH_LATENCY, BATCH_LATENCY_RST);
    check_reset_values("after the pipelined transfers");
    check_counters("after the pipelined transfers");
  endtask

  // ==========================================================================
  // Window stored during a dispatch decision
  // ==========================================================================

  localparam int     STORE_FIRST = 14;
  localparam int     STORE_LAST  = 49;
  localparam int     STORE_STEP  = 5;
  localparam longint HELD_LAST   = longint'(1) << 62;

  logic [25:0] absolute_of [int];

  function automatic void note_deadline(stream_item item);
    foreach (model.table_entries[i])
      if (model.table_entries[i].serial == item.serial)
        absolute_of[item.id] = model.table_entries[i].absolute;
  endfunction

  // Estimates from result first on belong to one batch, in lane order.
  function automatic void check_deadline_order(int first, string what, int ids [3]);
    string       order;
    string       name;
    int          id;
    int          previous;
    logic [25:0] difference;
    bit          sorted;
    order    = "";
    previous = -1;
    sorted   = 1'b1;
    for (int i = first; i < result_words.size(); i++) begin
      if (result_words[i][63:62] != ST_ESTIMATE)
        continue;
      id = int'(result_words[i][61:54]);
      name = id == ids[0] ? "P" : id == ids[1] ? "Q" : id == ids[2] ? "X" : $sformatf("id %0d", id);
      order = {order, order == "" ? "" : ", ", name};
      if (!absolute_of.exists(id)) begin
        fail($sformatf("%s: estimate of id %0d, which the test did not announce", what, id));
        continue;
      end
      if (previous >= 0) begin
        difference = absolute_of[id] - absolute_of[previous];
        sorted = sorted && signed'(difference) > 0;
      end
      previous = id;
    end
    if (order != "")
      note($sformatf("%s: estimates left as (%s)", what, order));
    if (!sorted)
      fail($sformatf("%s: estimates left as (%s), not in deadline order (P and Q 600000, X 500000)", what, order));
  endfunction

  // Bursts P and Q are stored under CTRL.HOLD, and the window of X, with an
  // earlier deadline, is held at its last beat. The write clearing CTRL.HOLD
  // starts the decision, and the last beat is accepted a set number of
  // cycles after the hclk edge that samples that write. X must lead the
  // batch or wait for the next one.
  task automatic test_store_during_decision();
    int          ids [3];
    stream_item  items [3];
    stream_item  late_window;
    logic [31:0] unused;
    int          ticket;
    int          response;
    int          sampled;
    int          failed_before;
    int          first;
    longint      edge_cycle;
    string       what;

    bring_up(TEMPLATES_PRELOADED, 1'b1);
    for (int delay = STORE_FIRST; delay <= STORE_LAST; delay += STORE_STEP) begin
      failed_before = failures;
      what = $sformatf("last beat of X %0d cycles after the CTRL.HOLD write was sampled", delay);
      for (int i = 0; i < 3; i++)
        ids[i] = fresh_id();
      items[0] = announce(ids[0], 600000);
      void'(send_window(ids[0], null));
      items[1] = announce(ids[1], 600000);
      void'(send_window(ids[1], null));
      items[2] = announce(ids[2], 500000);
      late_window = send_window(ids[2], null);
      late_window.last_at = HELD_LAST;
      while (!(current == late_window && beat == N_POINTS - 1))
        @(posedge dsp_clk);
      foreach (items[i])
        note_deadline(items[i]);

      // The last batch over and its estimates taken
      wait_status(32'h0070_0001, 32'h0, 40000, "the last batch to end and its estimates to leave");

      // Decision started by the write, the last beat timed from its edge
      sampled = ahb_sampled;
      ticket = ahb_post(1'b1, REG_CTRL, 32'h0, RESP_OKAY);
      while (ahb_sampled <= sampled)
        @(posedge hclk);
      edge_cycle = ahb_sampled_cycle[ticket];
      late_window.last_at = edge_cycle + delay;
      ahb_wait(ticket, unused, response);
      wait_dispatched(2000);
      reg_write(REG_CTRL, 32'h1);
      wait_item(late_window, 1000);
      if (late_window.last_beat_at != edge_cycle + delay)
        fail($sformatf("%s: the beat came %0d cycles after it", what, late_window.last_beat_at - edge_cycle));

      first = result_words.size();
      wait_batch_end(40000);
      wait_status(32'h0070_0001, 32'h0, 2000, "an empty FIFO");
      check_deadline_order(first, what, ids);

      // A dsp reset brings the model back in step after a wrong batch.
      if (failures > failed_before) begin
        @(posedge dsp_clk);
        #1.0;
        dsp_reset_pulse(160.0);
        wait_dsp_ready();
        power_up(1'b1);
      end
    end

    // An X left for the next batch goes now.
    first = result_words.size();
    reg_write(REG_CTRL, 32'h0);
    wait_drained(60000);
    check_deadline_order(first, "the last batch", ids);
    check_counters("after the decisions");
    check_outcomes(1'b1);
  endtask

  // ==========================================================================
  // Missed reports under a saturating stream
  // ==========================================================================

  localparam int SATURATED_BURSTS = 28;
  localparam int SATURATED_AHEAD  = DESC_DEPTH - 8;
  localparam int LATE_ALONE       = 23;
  localparam int STORED_AFTER     = 18;
  localparam int SLOT_WAIT        = 100;

  function automatic burst_entry model_entry(int serial);
    foreach (model.table_entries[i])
      if (model.table_entries[i].serial == serial)
        return model.table_entries[i];
    return null;
  endfunction

  // Window of the first transfer still waiting in the stream, if any
  function automatic stream_item waiting_window();
    if (current != null && current.kind == ITEM_WINDOW && beat == 0)
      return current;
    foreach (stream_queue[i])
      if (stream_queue[i].kind == ITEM_WINDOW)
        return stream_queue[i];
    return null;
  endfunction

  stream_item slot_waiter;
  longint     slot_report_cycle;

  // The window held back by full slots until the burst's report
  task automatic watch_slot(int serial);
    slot_waiter = null;
    slot_report_cycle = -1;
    while (!model.delivered[serial]) begin
      if (!s_axis_tready)
        slot_waiter = waiting_window();
      @(posedge dsp_clk);
    end
    slot_report_cycle = dsp_cycle;
  endtask

  // Announcements run SATURATED_AHEAD ahead of the windows, which follow
  // each other as s_axis_tready allows, all with the same samples, so that
  // every batch holds four bursts. Two announcements with deadline 0 enter
  // at the third batch's read-out: one whose window never comes, and one
  // sent just before its window, which a freed slot takes at once. Each
  // report must come within the bound, and no decision may start while
  // one waits.
  //
  // Where free entries are taken lowest first, the two go to table entries
  // 8 and 11. A design whose short spans with an unreserved FIFO place fall
  // on the same table indices in every batch may never visit those.
  task automatic test_expiry_saturated();
    burst_window window;
    int          ids [SATURATED_BURSTS];
    stream_item  announced [SATURATED_BURSTS];
    stream_item  late [2];
    stream_item  stored_window;
    string       late_name [2];
    longint      since [2];
    bit          settled [2];
    burst_entry  entry;
    int          ahead;
    logic [31:0] value;
    longint      waited;
    int          errors_before;
    bit          status_failed;

    window = new();
    window.samples = new();
    for (int p = 0; p < SATURATED_BURSTS; p++)
      ids[p] = fresh_id();
    bring_up(TEMPLATES_PRELOADED, 1'b1);

    // Load
    for (int p = 0; p < SATURATED_AHEAD; p++)
      announced[p] = announce(ids[p], 3000000);
    for (int p = 0; p < SATURATED_BURSTS; p++) begin
      if (p != LATE_ALONE)
        void'(send_window(ids[p], window));
      if (p == STORED_AFTER) begin
        late[1] = announce(fresh_id(), 0);
        stored_window = send_window(late[1].id, window);
      end
      ahead = p + SATURATED_AHEAD;
      if (ahead < SATURATED_BURSTS && p != LATE_ALONE)
        announced[ahead] = announce(ids[ahead], ahead == LATE_ALONE ? 0 : 3000000);
    end
    late[0] = announced[LATE_ALONE];
    late_name = '{"without a window", "with its window"};
    wait_stored(SLOTS, 20000);
    reg_write(REG_CTRL, 32'h0);

    // Expiry of the first, and window end of the second
    wait_item(late[0], 100000);
    entry = model_entry(late[0].serial);
    since[0] = entry != null && entry.expired ? entry.expired_at : model.now;
    wait_item(stored_window, 5000);
    entry = model_entry(late[1].serial);
    since[1] = entry != null && entry.expired ? entry.expired_at : model.now;
    if (entry != null && entry.stored_at > since[1])
      since[1] = entry.stored_at;

    // Both reports, with STATUS read for a decision that starts before them
    fork
      watch_slot(late[1].serial);
    join_none
    settled = '{1'b0, 1'b0};
    status_failed = 1'b0;
    while (!(settled[0] && settled[1])) begin
      errors_before = failures;
      if (status_failed)
        wait_dsp_cycles(100);
      else
        read_status(value);

      // After the first wrong STATUS the reads would only repeat it.
      status_failed = status_failed || failures > errors_before;
      foreach (late[k]) begin
        if (settled[k])
          continue;
        if (model.delivered[late[k].serial]) begin
          waited = model.delivered_at[late[k].serial] - since[k];
          note($sformatf("id %0d %s: report %0d cycles after it expired or its window ended", late[k].id,
                         late_name[k], waited));
          if (waited > REPORT_LATEST + REPORT_TAKEN)
            fail($sformatf("the report of id %0d %s came %0d cycles after it expired or its window ended, %s %0d",
                           late[k].id, late_name[k], waited, "over the bound of", REPORT_LATEST));
          settled[k] = 1'b1;
        end else if (model.now - since[k] > REPORT_LATEST + 2000) begin
          // Noted too, since earlier errors may have used up the printed ones
          waited = model.now - since[k];
          note($sformatf("id %0d %s: no report %0d cycles after it expired or its window ended", late[k].id,
                         late_name[k], waited));
          fail($sformatf("id %0d %s has no report %0d cycles after it expired or its window ended, %s %0d",
                         late[k].id, late_name[k], waited, "over the bound of", REPORT_LATEST));
          settled[k] = 1'b1;
        end
      end
    end

    // The reported window's slot goes to the next window at once. The slot
    // is freed when the report is written, a few cycles before it is taken.
    if (slot_report_cycle >= 0) begin
      if (slot_waiter == null ||
          slot_waiter.first_beat_at > 0 && slot_waiter.first_beat_at < slot_report_cycle - 8) begin
        fail("no window waited for a slot when the stored late burst was reported, so its slot went unchecked");
      end else begin
        wait_dsp_cycles(SLOT_WAIT);
        if (slot_waiter.first_beat_at == 0)
          fail($sformatf("the next window did not start within %0d cycles of the report of id %0d, %s",
                         SLOT_WAIT, late[1].id, "so its slot was kept"));
        else
          note($sformatf("the next window started %0d cycles after the report of id %0d",
                         slot_waiter.first_beat_at - slot_report_cycle, late[1].id));
      end
    end
    check_outcomes(1'b0);
  endtask

  // ==========================================================================
  // Lane power cycle, for the project's own four-state test
  // ==========================================================================

  // lane_supply_on tells that test when to hold the lane outputs unknown.
  task automatic test_power_cycle();
    int ids [8];
    bring_up(TEMPLATES_FULL, 1'b1);
    for (int i = 0; i < 8; i++) begin
      ids[i] = fresh_id();
      burst(ids[i], far_deadline());
    end
    wait_stored(SLOTS, 20000);
    reg_write(REG_CTRL, 32'h0);
    wait_dispatched(2000);
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < 2; i++)
      burst(fresh_id(), far_deadline());
    wait_batch_end(40000);

    // Power-down, supply off, traffic while off
    reg_write(REG_POWER, 32'h1);
    reg_write(REG_POWER, 32'h3);
    lane_supply_on = 1'b0;
    lanes_unpowered = 1'b1;
    for (int i = 0; i < 2; i++)
      burst(fresh_id(), far_deadline());
    wait_stream_idle(5000);
    wait_dsp_cycles(3000);

    // Supply on, then the power-up sequence
    lane_supply_on = 1'b1;
    lanes_unpowered = 1'b0;
    wait_hclk_cycles(8);
    reg_write(REG_POWER, 32'h1);
    wait_hclk_cycles(8);
    reg_write(REG_POWER, 32'h0);
    reg_write(REG_CTRL, 32'h0);
    wait_drained(100000);
    check_counters("after the power cycle");
    check_outcomes(1'b1);
  endtask

  // ==========================================================================
  // Time-base wrap, for the project's own long test
  // ==========================================================================

  // An expired entry waits behind a full FIFO with the lanes off until its
  // signed slack has wrapped to a large positive value. It must still be
  // missed. A deadline across the wrap of TIME must then still be met.
  task automatic test_wrap();
    stream_item late;
    stream_item across;
    longint     target;
    release_resets();
    check_reset_values("after power-on reset");
    load_templates(shadow, 1'b0);
    ready_mode = READY_LOW;
    for (int i = 0; i < FIFO_DEPTH; i++)
      void'(announce(fresh_id(), BATCH_LATENCY_RST + 1000 + 10 * i));
    late = announce(fresh_id(), BATCH_LATENCY_RST + 5000);
    void'(send_window(late.id, null));
    wait_stream_idle(5000);
    wait_dsp_cycles(8000);
    check_counters("with the FIFO full of missed reports");

    target = (longint'(3) << 24);
    note($sformatf("waiting %0d cycles until the slack has wrapped", target - model.now));
    while (model.now < target)
      wait_dsp_cycles(1000000 < target - model.now ? 1000000 : int'(target - model.now));
    power_up(1'b0);
    wait_dsp_cycles(2000);
    ready_mode = READY_ALWAYS;
    wait_drained(60000);
    if (model.outcome[late.serial] != OUTCOME_MISSED || !model.delivered[late.serial])
      fail("the entry left expired across half the time base was not missed");

    target = (longint'(1) << 26) - 300000;
    note($sformatf("waiting %0d cycles for the time base to near its wrap", target - model.now));
    while (model.now < target)
      wait_dsp_cycles(1000000 < target - model.now ? 1000000 : int'(target - model.now));
    across = announce(fresh_id(), 700000);
    void'(send_window(across.id, null));
    wait_drained(60000);
    note($sformatf("time base now %0d", model.time_base()));
    if (model.outcome[across.serial] != OUTCOME_ESTIMATE)
      fail("the burst whose deadline crosses the wrap was not estimated");
    check_counters("after the wrap");
    check_outcomes(1'b1);
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "ready_stall": test_ready_stall();
      "decision_reject": begin test_decision_reject(); restart(); test_store_during_decision(); end
      "order_drop":  test_order_drop();
      "deadlines":   begin test_deadlines(); restart(); test_expiry_saturated(); end
      "dsp_reset":   test_dsp_reset();
      "ahb_reset":   begin test_ahb_reset(); restart(); test_ahb_reset_pipeline(); end
      "mbist":       test_mbist();
      "lanes_off":   test_lanes_off();
      "template":    test_template();
      "levels":      test_levels();
      "floor":       test_floor();
      "floor_register": test_floor_register();
      "ahb_reset_pipeline": test_ahb_reset_pipeline();
      "store_during_decision": test_store_during_decision();
      "expiry_saturated": test_expiry_saturated();
      "power_cycle": test_power_cycle();
      "wrap":        test_wrap();
      default:       fail({"unknown test ", name});
    endcase
  endtask
