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

    bring_up(1'b1, 1'b1);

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

    bring_up(1'b1, 1'b1);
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

    bring_up(1'b1, 1'b1);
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

    bring_up(1'b1, 1'b1);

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

    bring_up(1'b1, 1'b1);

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

    bring_up(1'b1, 1'b1);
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

    bring_up(1'b1, 1'b1);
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
    bring_up(1'b1, 1'b1);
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
    // finds it. The late cell is found only by the very last read of its
    // macro. A stuck-at-1 cell is the only nonzero word left afterwards.
    if (failures == 0) begin
      plant(lane_order[1][0], 5,   3,  1'b1);
      plant(lane_order[2][1], 300, 7,  1'b0);
      plant(lane_order[3][2], 400, 20, 1'b1);
      plant(top_order[2],     258, 50, 1'b0, FAULT_TRANSITION);
      plant(top_order[5],     17,  40, 1'b0);
      plant(top_order[0],     511, 9,  1'b1, FAULT_LATE);
      foreach (planted[i])
        note($sformatf("planted fault in %s", macro_path[planted[i].macro]));
      expected = '0;
      expected[15 + 3 * 1 + 0 - 8] = 1'b1;
      expected[15 + 3 * 2 + 1 - 8] = 1'b1;
      expected[15 + 3 * 3 + 2 - 8] = 1'b1;
      expected[8 + 2 - 8]          = 1'b1;
      expected[8 + 5 - 8]          = 1'b1;
      expected[8 + 0 - 8]          = 1'b1;
      run_mbist("faults in five memories", expected);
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
    load_templates(shadow, 1'b1);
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
    load_templates(shadow, 1'b1);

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
    logic [15:0] unmapped [9] = '{16'h0008, 16'h00FC, 16'h0138, 16'h0200, 16'h1000, 16'h3FFC, 16'h7000, 16'h7FFC,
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
  // Lane power cycle, for the project's own four-state test
  // ==========================================================================

  // lane_supply_on tells that test when to hold the lane outputs unknown.
  task automatic test_power_cycle();
    int ids [8];
    bring_up(1'b1, 1'b1);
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
      "decision_reject": test_decision_reject();
      "order_drop":  test_order_drop();
      "deadlines":   test_deadlines();
      "dsp_reset":   test_dsp_reset();
      "ahb_reset":   test_ahb_reset();
      "mbist":       test_mbist();
      "lanes_off":   test_lanes_off();
      "template":    test_template();
      "power_cycle": test_power_cycle();
      "wrap":        test_wrap();
      default:       fail({"unknown test ", name});
    endcase
  endtask
