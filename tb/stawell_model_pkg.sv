// ============================================================================
// stawell_model_pkg.sv : reference model of estimates and scheduling
// ============================================================================

package stawell_model_pkg;

  import stawell_pkg::*;

  localparam real PI         = 3.14159265358979323846;
  localparam int  FIFO_DEPTH = 4;

  // An expired entry is retired at a scan visit, within one scan period of
  // an unreserved FIFO place, plus a few pipeline cycles.
  localparam int  EXPIRY_SCAN   = DESC_DEPTH + 4 + 16;
  localparam int  DECISION_MAX  = 200;
  localparam int  GUARD_BEFORE  = 48;
  localparam int  GUARD_AFTER   = 256;
  localparam int  READOUT_MIN   = 480;
  localparam int  READOUT_MAX   = DECISION_MAX + 520 + 64;

  // With m_est_ready high, the report of an expired entry enters the FIFO
  // within REPORT_LATEST cycles of its expiry or of its window's end,
  // whichever is later, and is taken within REPORT_TAKEN cycles more.
  localparam int  REPORT_LATEST = 34200;
  localparam int  REPORT_TAKEN  = FIFO_DEPTH + 2;

  // Seven transforms of nine 512-cycle stages come before the first estimate
  // of a batch, less a margin for the model's dispatch cycle.
  localparam int  ESTIMATE_EARLIEST = 7 * 9 * 512 - 2000;

  // Declared here too, so that the model also builds on the frozen RTL
  localparam logic [1:0] ST_WEAK = 2'd3;

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int bitrev9(int position);
    int result;
    result = 0;
    for (int b = 0; b < 9; b++)
      result[8 - b] = position[b];
    return result;
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'(signed'(value));
  endfunction

  // ==========================================================================
  // Blocks of 512 complex points
  // ==========================================================================

  class point_block;
    int re [512];
    int im [512];

    function void set_word(int index, logic [31:0] word);
      re[index] = signed16(word[31:16]);
      im[index] = signed16(word[15:0]);
    endfunction

    function logic [31:0] word(int index);
      logic [15:0] real_part;
      logic [15:0] imag_part;
      real_part = re[index][15:0];
      imag_part = im[index][15:0];
      return {real_part, imag_part};
    endfunction

    function point_block copy();
      point_block result;
      result = new();
      result.re = re;
      result.im = im;
      return result;
    endfunction
  endclass

  // ==========================================================================
  // Template memories
  // ==========================================================================

  class template_image;
    logic [63:0] word [3][512];

    function point_block half(int candidate, int which);
      point_block result;
      result = new();
      for (int k = 0; k < 512; k++)
        result.set_word(k, which == 0 ? word[candidate][k][31:0] : word[candidate][k][63:32]);
      return result;
    endfunction

    function void set_half(int candidate, int which, point_block spectrum);
      for (int k = 0; k < 512; k++) begin
        if (which == 0)
          word[candidate][k][31:0] = spectrum.word(k);
        else
          word[candidate][k][63:32] = spectrum.word(k);
      end
    endfunction

    function template_image copy();
      template_image result;
      result = new();
      result.word = word;
      return result;
    endfunction
  endclass

  // ==========================================================================
  // Peak record and estimate
  // ==========================================================================

  typedef struct {
    int     lag;
    int     yr;
    int     yi;
    longint magnitude;
    longint below;
    longint above;
  } peak_record_t;

  typedef struct {
    logic [63:0]  word;
    int           candidate;
    int           rate;
    int           timing;
    int           phase;
    longint       metric [3];
    peak_record_t record [3][2];
  } estimate_t;

  function automatic logic [63:0] result_word(int status, int id, int candidate, int rate, int timing, int phase,
                                              int level = 0);
    logic [63:0] word;
    word = '0;
    word[63:62] = status[1:0];
    word[61:54] = id[7:0];
    word[53:52] = candidate[1:0];
    word[51:41] = rate[10:0];
    word[40:22] = timing[18:0];
    word[21:6]  = phase[15:0];
    word[5:0]   = level[5:0];
    return word;
  endfunction

  // Two steps a doubling of the metric, from its leading one and the bit below
  function automatic int metric_level(longint metric);
    int leading;
    int level;
    if (metric < 2)
      return 0;
    leading = 1;
    while ((metric >> (leading + 1)) != 0)
      leading++;
    level = 2 * leading + int'(metric[leading - 1]);
    return level > 63 ? 63 : level;
  endfunction

  // ==========================================================================
  // Transform engine
  // ==========================================================================

  class estimator;
    static int  cos_table  [256];
    static int  sin_table  [256];
    static int  atan_table [16];
    static bit  ready = 1'b0;

    static function void init();
      real angle;
      if (ready)
        return;
      for (int e = 0; e < 256; e++) begin
        angle = 2.0 * PI * real'(e) / 512.0;
        cos_table[e] = int'($floor(32767.0 * $cos(angle) + 0.5));
        sin_table[e] = int'($floor(32767.0 * $sin(angle) + 0.5));
      end
      for (int i = 0; i < 16; i++)
        atan_table[i] = int'($floor($atan(2.0 ** (-i)) * 32768.0 / PI + 0.5));
      ready = 1'b1;
    endfunction

    // Nine radix-2 stages in place, in storage order
    static function void transform(point_block data, bit inverse);
      int     out_re [512];
      int     out_im [512];
      int     half;
      int     group;
      int     offset;
      int     pa;
      int     pb;
      int     e;
      int     sr;
      int     si;
      int     dr;
      int     di;
      longint pr;
      longint pi;
      init();
      for (int s = 0; s < 9; s++) begin
        half = 256 >> s;
        for (int m = 0; m < 256; m++) begin
          group  = m >> (8 - s);
          offset = m & (half - 1);
          pa = 2 * group * half + offset;
          pb = pa + half;
          e  = offset << s;
          sr = data.re[pa] + data.re[pb];
          si = data.im[pa] + data.im[pb];
          dr = data.re[pa] - data.re[pb];
          di = data.im[pa] - data.im[pb];
          out_re[pa] = sr >>> 1;
          out_im[pa] = si >>> 1;
          if (!inverse) begin
            pr = longint'(dr) * cos_table[e] + longint'(di) * sin_table[e];
            pi = longint'(di) * cos_table[e] - longint'(dr) * sin_table[e];
          end else begin
            pr = longint'(dr) * cos_table[e] - longint'(di) * sin_table[e];
            pi = longint'(di) * cos_table[e] + longint'(dr) * sin_table[e];
          end
          out_re[pb] = sat16(pr >>> 16);
          out_im[pb] = sat16(pi >>> 16);
        end
        data.re = out_re;
        data.im = out_im;
      end
    endfunction

    // Held spectrum in natural bin order
    static function point_block forward(point_block window);
      point_block work;
      point_block held;
      work = window.copy();
      transform(work, 1'b0);
      held = new();
      for (int k = 0; k < 512; k++) begin
        held.re[k] = work.re[bitrev9(k)];
        held.im[k] = work.im[bitrev9(k)];
      end
      return held;
    endfunction

    // x times the conjugate of t
    static function void multiply(int xr, int xi, int tr, int ti, output int pr, output int pi);
      pr = sat16((longint'(xr) * tr + longint'(xi) * ti) >>> 15);
      pi = sat16((longint'(xi) * tr - longint'(xr) * ti) >>> 15);
    endfunction

    static function longint magnitude(int yr, int yi);
      return longint'(yr) * yr + longint'(yi) * yi;
    endfunction

    static function peak_record_t inverse_pass(point_block held, point_block spectrum);
      point_block   work;
      peak_record_t record;
      int           pr;
      int           pi;
      int           lag;
      longint       maximum;
      longint       value;
      work = new();
      for (int k = 0; k < 512; k++) begin
        multiply(held.re[k], held.im[k], spectrum.re[k], spectrum.im[k], pr, pi);
        work.re[k] = pr;
        work.im[k] = pi;
      end
      transform(work, 1'b1);
      maximum = 0;
      record.lag = 0;
      for (int p = 0; p < 512; p++) begin
        value = magnitude(work.re[p], work.im[p]);
        if (value > maximum) begin
          maximum = value;
          record.lag = bitrev9(p);
        end
      end
      lag = record.lag;
      record.yr        = work.re[bitrev9(lag)];
      record.yi        = work.im[bitrev9(lag)];
      record.magnitude = maximum;
      record.below     = magnitude(work.re[bitrev9((lag + 511) % 512)], work.im[bitrev9((lag + 511) % 512)]);
      record.above     = magnitude(work.re[bitrev9((lag + 1) % 512)], work.im[bitrev9((lag + 1) % 512)]);
      return record;
    endfunction

    // Parabolic offset in 1/512 of a step
    static function int offset(longint a, longint b, longint c);
      longint numerator;
      longint denominator;
      longint quotient;
      numerator   = c - a;
      denominator = 2 * b - a - c;
      if (denominator == 0)
        return 0;
      quotient = (numerator < 0 ? -numerator : numerator) * 512;
      if (denominator > 0)
        quotient = quotient / denominator;
      else
        quotient = -((quotient + (-denominator) - 1) / (-denominator));
      return int'(numerator < 0 ? -quotient : quotient);
    endfunction

    // Vectoring rotation
    static function int phase(longint zr, longint zi);
      longint x;
      longint y;
      longint next_x;
      int     angle;
      logic [15:0] wrapped;
      init();
      x = zr;
      y = zi;
      angle = 0;
      if (x < 0) begin
        x = -x;
        y = -y;
        angle = -32768;
      end
      for (int i = 0; i < 16; i++) begin
        if (y < 0) begin
          next_x = x - (y >>> i);
          y      = y + (x >>> i);
          angle  = angle - atan_table[i];
        end else begin
          next_x = x + (y >>> i);
          y      = y - (x >>> i);
          angle  = angle + atan_table[i];
        end
        x = next_x;
      end
      wrapped = angle[15:0];
      return signed16(wrapped);
    endfunction

    static function estimate_t estimate(point_block window, template_image templates, int id);
      estimate_t    result;
      point_block   held;
      peak_record_t record_a;
      peak_record_t record_b;
      longint       best;
      longint       zr;
      longint       zi;
      held = forward(window);
      for (int c = 0; c < 3; c++) begin
        for (int h = 0; h < 2; h++)
          result.record[c][h] = inverse_pass(held, templates.half(c, h));
        result.metric[c] = result.record[c][0].magnitude + result.record[c][1].magnitude;
      end
      result.candidate = 0;
      best = result.metric[0];
      for (int c = 1; c < 3; c++) begin
        if (result.metric[c] > best) begin
          best = result.metric[c];
          result.candidate = c;
        end
      end
      result.rate = result.candidate == 1 ? offset(result.metric[0], result.metric[1], result.metric[2]) : 0;
      record_a = result.record[result.candidate][0];
      record_b = result.record[result.candidate][1];
      result.timing = (1024 * record_a.lag + offset(record_a.below, record_a.magnitude, record_a.above)) & 32'h7FFFF;
      zr = longint'(record_b.yr) * record_a.yr + longint'(record_b.yi) * record_a.yi;
      zi = longint'(record_b.yi) * record_a.yr - longint'(record_b.yr) * record_a.yi;
      result.phase = phase(zr, zi);
      result.word  = result_word(ST_ESTIMATE, id, result.candidate, result.rate, result.timing, result.phase,
                                 metric_level(result.metric[result.candidate]));
      return result;
    endfunction
  endclass

  function automatic string describe_word(logic [63:0] word);
    return $sformatf("status %0d id %0d cand %0d rate %0d timing %0d phase %0d level %0d",
                     word[63:62], word[61:54], word[53:52], signed'(word[51:41]), word[40:22],
                     signed'(word[21:6]), word[5:0]);
  endfunction

  // ==========================================================================
  // Scheduling model
  // ==========================================================================

  typedef enum int {
    ENTRY_WAITING,
    ENTRY_WRITING,
    ENTRY_STORED
  } entry_state_t;

  typedef enum int {
    OUTCOME_OPEN,
    OUTCOME_ESTIMATE,
    OUTCOME_MISSED,
    OUTCOME_REJECTED,
    OUTCOME_LOST,
    OUTCOME_CUT
  } outcome_t;

  class burst_entry;
    int           serial;
    int           id;
    int           deadline;
    logic [25:0]  absolute;
    entry_state_t state;
    bit           expired;
    longint       expired_at;
    longint       stored_at;
    point_block   window;
    logic [63:0]  expected;
    bit           report_late;
  endclass

  typedef burst_entry entry_list_t [$];

  typedef struct {
    int         status;
    int         id;
    int         serial;
    burst_entry entry;
  } report_t;

  class schedule_model;

    // Registers and pins as the model holds them
    bit            hold;
    bit            tpl_load;
    bit            lane_iso;
    bit            lane_reset;
    bit            test_mode;
    bit            bist_running;
    int            batch_latency;
    longint        release_time;
    longint        changed_at;

    // Cycles since the release of the dsp reset
    longint        now;

    // Table, slots, batch and FIFO
    burst_entry    table_entries [$];
    int            slots_held;
    longint        slot_free_early [$];
    longint        slot_free_late  [$];
    burst_entry    batch [$];
    int            batch_taken;
    bit            batch_active;
    longint        guard_until;
    longint        blocked_since;

    // The batch had one entry that became eligible during the decision gone
    // the other way, kept until the estimates or STATUS show the design's
    burst_entry    batch_other [$];
    bit            pick_open;
    longint        place_since;
    report_t       fifo_reports [$];
    bit            holding_full;
    int            holding_id;
    int            holding_serial;

    // Window in progress
    bit            in_window;
    int            window_beats;
    burst_entry    window_entry;
    bit            window_dropped;

    // Counters and interrupt flags
    int            drop_count;
    int            reject_count;
    int            lost_count;
    int            missed_count;
    logic [4:0]    irq_status;

    // Every burst by serial number
    int            serials;
    outcome_t      outcome [int];
    bit            delivered [int];
    int            burst_id [int];
    logic [63:0]   delivered_word [int];
    longint        delivered_at [int];
    longint        ready_since;
    int            estimates_taken;
    int            batches;
    longint        last_dispatch;
    longint        written_by;

    // Level floor writes, each with the cycles between which it took effect
    int            floor_value [$];
    longint        floor_earliest [$];
    longint        floor_latest [$];
    int            weak_taken;
    int            floor_open;

    template_image templates;
    string         errors [$];
    string         notes  [$];

    function new(template_image image);
      templates = image;
      serials = 0;
      batches = 0;
      estimates_taken = 0;
      weak_taken = 0;
      floor_open = 0;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // dsp reset
    // ------------------------------------------------------------------------

    function void reset();
      foreach (outcome[serial])
        if (!delivered[serial] && outcome[serial] != OUTCOME_LOST)
          outcome[serial] = OUTCOME_CUT;
      hold          = 1'b0;
      tpl_load      = 1'b0;
      lane_iso      = 1'b1;
      lane_reset    = 1'b1;
      bist_running  = 1'b0;
      batch_latency = BATCH_LATENCY_RST;
      release_time  = -1000;
      changed_at    = 0;
      now           = 0;
      table_entries.delete();
      slots_held = 0;
      slot_free_early.delete();
      slot_free_late.delete();
      batch.delete();
      batch_taken  = 0;
      batch_active = 1'b0;
      batch_other.delete();
      pick_open    = 1'b0;
      ready_since  = 0;
      guard_until  = -1;
      blocked_since = -1;
      place_since  = -1;
      last_dispatch = -100000;
      written_by    = -1;
      floor_value.delete();
      floor_earliest.delete();
      floor_latest.delete();
      fifo_reports.delete();
      holding_full = 1'b0;
      in_window    = 1'b0;
      drop_count   = 0;
      reject_count = 0;
      lost_count   = 0;
      missed_count = 0;
      irq_status   = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Register effects
    // ------------------------------------------------------------------------

    function void set_control(bit new_hold, bit new_tpl_load);
      hold = new_hold;
      tpl_load = new_tpl_load;
      release_time = now;
    endfunction

    function void set_power(bit new_iso, bit new_reset);
      lane_iso = new_iso;
      lane_reset = new_reset;
      release_time = now;
    endfunction

    function void set_batch_latency(int value);
      batch_latency = value;
    endfunction

    function void set_floor(int value, longint earliest);
      floor_value.push_back(value);
      floor_earliest.push_back(earliest);
      floor_latest.push_back(now + 2);
    endfunction

    // Lowest and highest floor that may have been in effect between two cycles
    function void floor_bounds(longint first, longint last, output int lowest, output int highest);
      int current;
      current = 0;
      lowest  = 64;
      highest = -1;
      foreach (floor_value[i]) begin
        if (floor_latest[i] < first) begin
          current = floor_value[i];
        end else if (floor_earliest[i] <= last) begin
          lowest  = floor_value[i] < lowest ? floor_value[i] : lowest;
          highest = floor_value[i] > highest ? floor_value[i] : highest;
        end
      end
      lowest  = current < lowest ? current : lowest;
      highest = current > highest ? current : highest;
    endfunction

    // An estimate is weak when its level is below the floor in effect at the
    // cycle in which the FIFO wrote it. That cycle lies between the earliest
    // end of the batch and the time the word was taken, or the STATUS read
    // that found the batch over. Where floors on both sides of the level fit
    // that span, either status is taken.
    function logic [63:0] floor_status(logic [63:0] expected, logic [63:0] word);
      int  lowest;
      int  highest;
      int  level;
      bit  weak_fits;
      bit  plain_fits;
      floor_bounds(last_dispatch + ESTIMATE_EARLIEST, written_by >= 0 ? written_by : now, lowest, highest);
      level      = int'(expected[5:0]);
      weak_fits  = level < highest;
      plain_fits = level >= lowest;
      if (weak_fits && plain_fits)
        floor_open++;
      if (word[63:62] == ST_WEAK && weak_fits || word[63:62] == ST_ESTIMATE && plain_fits)
        expected[63:62] = word[63:62];
      else
        expected[63:62] = weak_fits ? ST_WEAK : ST_ESTIMATE;
      return expected;
    endfunction

    // A STATUS read that began well after the dispatch and found no batch
    // running shows that every estimate of the batch has been written.
    function void batch_idle_seen(longint read_start);
      if (batch_active && written_by < 0 && read_start > last_dispatch + DECISION_MAX + 600)
        written_by = now;
    endfunction

    function void set_test(bit new_test_mode, bit new_bist_running);
      test_mode = new_test_mode;
      bist_running = new_bist_running;
      release_time = now;
    endfunction

    function void clear_counters(logic [31:0] address);
      case (address[15:0])
        REG_DROP_COUNT:   drop_count   = 0;
        REG_REJECT_COUNT: reject_count = 0;
        REG_LOST_COUNT:   lost_count   = 0;
        REG_MISSED_COUNT: missed_count = 0;
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Derived quantities
    // ------------------------------------------------------------------------

    function logic [25:0] time_base();
      return now[25:0];
    endfunction

    function int fifo_occupancy();
      return (batch.size() - batch_taken) + fifo_reports.size();
    endfunction

    function int stored_count();
      int count;
      count = 0;
      foreach (table_entries[i])
        if (table_entries[i].state == ENTRY_STORED)
          count++;
      return count;
    endfunction

    function int slots_used_most();
      int count;
      count = slots_held;
      foreach (slot_free_late[i])
        if (slot_free_late[i] > now)
          count++;
      if (pick_open)
        count += pick_difference(batch, batch_other);
      return count;
    endfunction

    function int slots_used_least();
      int count;
      count = slots_held;
      foreach (slot_free_early[i])
        if (slot_free_early[i] > now)
          count++;
      // Just before a dispatch the design may have retired one as well.
      if (retire_possible() || now - last_dispatch < 2 * DECISION_MAX)
        foreach (table_entries[i])
          if (table_entries[i].expired && table_entries[i].state == ENTRY_STORED)
            count--;
      if (pick_open)
        count -= pick_difference(batch_other, batch);
      return count;
    endfunction

    function bit in_decision();
      return now - last_dispatch <= DECISION_MAX;
    endfunction

    // The design may retire an expired entry at any scan visit with a place.
    function bit retire_possible();
      if (fifo_occupancy() >= FIFO_DEPTH)
        return 1'b0;
      foreach (table_entries[i])
        if (table_entries[i].state != ENTRY_WRITING &&
            (table_entries[i].expired || slack(table_entries[i]) - 8 < batch_latency))
          return 1'b1;
      return 1'b0;
    endfunction

    function int slack(burst_entry entry);
      logic [25:0] difference;
      difference = entry.absolute - time_base();
      return int'(signed'(difference));
    endfunction

    function int bump(int counter);
      return counter < 65535 ? counter + 1 : counter;
    endfunction

    function void fail(string text);
      errors.push_back($sformatf("model cycle %0d: %s", now, text));
    endfunction

    function string describe();
      string text;
      text = $sformatf("now %0d slots %0d/%0d..%0d batch %0d taken %0d reports %0d holding %b:", now, slots_held,
                       slots_used_least(), slots_used_most(), batch.size(), batch_taken, fifo_reports.size(),
                       holding_full);
      foreach (table_entries[i])
        text = {text, $sformatf(" [id %0d %s%s slack %0d]", table_entries[i].id, table_entries[i].state.name(),
                                table_entries[i].expired ? " expired" : "", slack(table_entries[i]))};
      return text;
    endfunction

    function int open_bursts();
      int count;
      count = 0;
      foreach (outcome[serial])
        if (outcome[serial] == OUTCOME_OPEN)
          count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------

    // wait_cycles is how long an announcement was presented before it moved.
    function int stream_beat(bit tuser, int tid, logic [31:0] tdata, int wait_cycles);
      burst_entry entry;
      bit         duplicate;
      int         serial;
      serial = -1;
      changed_at = now;

      if (in_window) begin
        window_beats++;
        if (!window_dropped)
          window_entry.window.set_word(window_beats - 1, tdata);
        if (window_beats == N_POINTS) begin
          in_window = 1'b0;
          if (!window_dropped) begin
            window_entry.state     = ENTRY_STORED;
            window_entry.stored_at = now;
            if (now <= guard_until && !window_entry.expired && would_rank(window_entry))
              offer_pick(rank_with(batch, window_entry), window_entry,
                         "was stored during a dispatch decision");
          end
        end
        return serial;
      end

      if (tuser) begin
        serial = serials++;
        outcome[serial]   = OUTCOME_OPEN;
        delivered[serial] = 1'b0;
        burst_id[serial]  = tdata[31:24];
        duplicate = 1'b0;
        foreach (table_entries[i])
          if (table_entries[i].id == int'(tdata[31:24]) && table_entries[i].state == ENTRY_WAITING)
            duplicate = 1'b1;
        if (table_entries.size() >= DESC_DEPTH || duplicate) begin
          reject_count  = bump(reject_count);
          irq_status[2] = 1'b1;
          if (holding_full) begin
            lost_count      = bump(lost_count);
            irq_status[3]   = 1'b1;
            outcome[serial] = OUTCOME_LOST;
          end else begin
            holding_full   = 1'b1;
            holding_id     = tdata[31:24];
            holding_serial = serial;
            outcome[serial] = OUTCOME_REJECTED;
          end
          return serial;
        end
        entry = new();
        entry.serial      = serial;
        entry.id          = tdata[31:24];
        entry.deadline    = tdata[23:0];
        entry.absolute    = time_base() + 26'(tdata[23:0]) - 26'(wait_cycles);
        entry.state       = ENTRY_WAITING;
        entry.expired     = 1'b0;
        entry.expired_at  = -1;
        entry.stored_at   = -1;
        entry.report_late = 1'b0;
        entry.window      = new();
        table_entries.push_back(entry);
        check_expiry(entry);
        return serial;
      end

      // First beat of a window
      in_window      = 1'b1;
      window_beats   = 1;
      window_dropped = 1'b1;
      foreach (table_entries[i]) begin
        if (window_dropped && table_entries[i].id == tid && table_entries[i].state == ENTRY_WAITING) begin
          window_entry   = table_entries[i];
          window_dropped = 1'b0;
        end
      end
      if (window_dropped) begin
        drop_count    = bump(drop_count);
        irq_status[1] = 1'b1;
        return serial;
      end
      if (slots_used_least() >= SLOTS)
        fail($sformatf("window of id %0d was accepted while all capture slots were in use", tid));
      slots_held++;
      window_entry.state = ENTRY_WRITING;
      window_entry.window.set_word(0, tdata);
      return window_entry.serial;
    endfunction

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    function void deliver(int serial, logic [63:0] word);
      if (delivered[serial])
        fail($sformatf("a second result for burst id %0d", burst_id[serial]));
      delivered[serial] = 1'b1;
      delivered_word[serial] = word;
      delivered_at[serial] = now;
    endfunction

    function void result_taken(logic [63:0] word);
      int          status;
      int          id;
      bit          found;
      logic [63:0] expected;
      changed_at = now;
      if ($isunknown(word)) begin
        fail($sformatf("result word %016h has unknown bits", word));
        return;
      end
      status = word[63:62];
      id     = word[61:54];
      if (status != ST_ESTIMATE && status != ST_WEAK && word[5:0] !== 0)
        fail($sformatf("result word %016h has nonzero bits 5:0", word));
      case (status)
        ST_ESTIMATE, ST_WEAK: begin
          if (pick_open)
            settle_pick(id);
          if (batch_taken >= batch.size()) begin
            fail($sformatf("estimate (%s) with no burst of a batch waiting for it", describe_word(word)));
            return;
          end
          expected = floor_status(batch[batch_taken].expected, word);
          if (word !== expected)
            fail($sformatf("estimate of lane %0d: expected %s, got %s", batch_taken, describe_word(expected),
                           describe_word(word)));
          if (status == ST_WEAK)
            weak_taken++;
          outcome[batch[batch_taken].serial] = OUTCOME_ESTIMATE;
          deliver(batch[batch_taken].serial, word);
          batch_taken++;
          estimates_taken++;
          if (batch_taken == batch.size())
            batch_active = 1'b0;
        end
        ST_MISSED, ST_REJECTED: begin
          if (word[53:6] !== 0)
            fail($sformatf("report %016h has nonzero estimate fields", word));
          found = 1'b0;
          foreach (fifo_reports[i]) begin
            if (!found && fifo_reports[i].status == status && fifo_reports[i].id == id) begin
              found = 1'b1;
              deliver(fifo_reports[i].serial, word);
              fifo_reports.delete(i);
            end
          end
          // Among expired entries the design picks its own order.
          if (!found && status == ST_MISSED)
            found = swap_missed(id, word);
          // The design may write a report a few cycles ahead of the model.
          if (!found && fifo_occupancy() + 1 > FIFO_DEPTH && now - last_dispatch > 2 * DECISION_MAX)
            fail($sformatf("report %s came with no unreserved FIFO place", describe_word(word)));
          if (!found && status == ST_MISSED)
            found = retire_early(id, word);
          if (!found && status == ST_REJECTED && holding_full && holding_id == id) begin
            found = 1'b1;
            holding_full = 1'b0;
            deliver(holding_serial, word);
          end
          if (!found)
            fail($sformatf("report %s that the model does not expect", describe_word(word)));
        end
      endcase
    endfunction

    // A missed report the model wrote for another entry stands for this one.
    function bit swap_missed(int id, logic [63:0] word);
      burst_entry taken;
      burst_entry stand_in;
      foreach (table_entries[i]) begin
        if (table_entries[i].id == id && table_entries[i].expired && table_entries[i].state != ENTRY_WRITING) begin
          foreach (fifo_reports[j]) begin
            if (fifo_reports[j].status == ST_MISSED) begin
              taken    = table_entries[i];
              stand_in = fifo_reports[j].entry;
              table_entries[i] = stand_in;
              fifo_reports.delete(j);
              if (taken.state == ENTRY_STORED && stand_in.state != ENTRY_STORED)
                free_slot_now();
              if (stand_in.state == ENTRY_STORED && taken.state != ENTRY_STORED)
                slots_held++;
              outcome[stand_in.serial] = OUTCOME_OPEN;
              outcome[taken.serial]    = OUTCOME_MISSED;
              deliver(taken.serial, word);
              return 1'b1;
            end
          end
        end
      end
      return 1'b0;
    endfunction

    function bit retire_early(int id, logic [63:0] word);
      foreach (table_entries[i]) begin
        if (table_entries[i].id == id && table_entries[i].state != ENTRY_WRITING &&
            (table_entries[i].expired || slack(table_entries[i]) - 8 < batch_latency)) begin
          if (table_entries[i].state == ENTRY_STORED)
            free_slot_now();
          outcome[table_entries[i].serial] = OUTCOME_MISSED;
          deliver(table_entries[i].serial, word);
          missed_count  = bump(missed_count);
          irq_status[4] = 1'b1;
          table_entries.delete(i);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void free_slot_now();
      changed_at = now;
      slots_held--;
      slot_free_early.push_back(now - 8);
      slot_free_late.push_back(now + 64);
    endfunction

    // ------------------------------------------------------------------------
    // One cycle
    // ------------------------------------------------------------------------

    function void check_expiry(burst_entry entry);
      if (!entry.expired && slack(entry) < batch_latency) begin
        entry.expired    = 1'b1;
        entry.expired_at = now;
      end
    endfunction

    function bit retire_pending();
      foreach (table_entries[i])
        if (table_entries[i].expired && table_entries[i].state != ENTRY_WRITING)
          return 1'b1;
      return 1'b0;
    endfunction

    function void step();
      foreach (table_entries[i])
        check_expiry(table_entries[i]);
      foreach (table_entries[i])
        check_report_bound(table_entries[i]);
      foreach (fifo_reports[i])
        if (fifo_reports[i].status == ST_MISSED)
          check_report_bound(fifo_reports[i].entry);
      if (fifo_occupancy() < FIFO_DEPTH && !in_decision()) begin
        if (place_since < 0)
          place_since = now;
        write_one_report();
      end else begin
        place_since = -1;
      end
      if (dispatch_ready() && report_waiting() == null)
        dispatch();
      if (dispatch_held() || holding_full || fifo_occupancy() != missed_written() || report_owed() == null)
        blocked_since = -1;
      else if (blocked_since < 0)
        blocked_since = now;
      while (slot_free_late.size() > 0 && slot_free_late[0] < now - 2000) begin
        void'(slot_free_late.pop_front());
        void'(slot_free_early.pop_front());
      end
      now++;
    endfunction

    // The model writes a missed report at the latest scan visit that the
    // design may use; the design may be earlier, which result_taken allows.
    function void write_one_report();
      report_t report;
      foreach (table_entries[i]) begin
        if (table_entries[i].expired && table_entries[i].state != ENTRY_WRITING &&
            now - table_entries[i].expired_at >= EXPIRY_SCAN && now - place_since >= EXPIRY_SCAN) begin
          changed_at    = now;
          report.status = ST_MISSED;
          report.id     = table_entries[i].id;
          report.serial = table_entries[i].serial;
          report.entry  = table_entries[i];
          fifo_reports.push_back(report);
          outcome[report.serial] = OUTCOME_MISSED;
          missed_count  = bump(missed_count);
          irq_status[4] = 1'b1;
          if (table_entries[i].state == ENTRY_STORED)
            free_slot_now();
          table_entries.delete(i);
          return;
        end
      end
      if (holding_full) begin
        changed_at    = now;
        report.status = ST_REJECTED;
        report.id     = holding_id;
        report.serial = holding_serial;
        report.entry  = null;
        fifo_reports.push_back(report);
        holding_full = 1'b0;
      end
    endfunction

    function bit dispatch_ready();
      return !dispatch_held() && fifo_occupancy() == 0 && !holding_full;
    endfunction

    // Held by a batch, a register or pin, or for want of a stored entry
    function bit dispatch_held();
      if (batch_active)
        return 1'b1;
      if (hold || tpl_load || lane_iso || lane_reset || test_mode || bist_running)
        return 1'b1;
      foreach (table_entries[i])
        if (table_entries[i].state == ENTRY_STORED && !table_entries[i].expired)
          return 1'b0;
      return 1'b1;
    endfunction

    // Earliest absolute deadline first; extra joins the stored entries.
    function entry_list_t pick(entry_list_t extra, bit with_expired);
      entry_list_t pool;
      pool = extra;
      foreach (table_entries[i])
        if (table_entries[i].state == ENTRY_STORED && (with_expired || !table_entries[i].expired))
          pool.push_back(table_entries[i]);
      return rank(pool);
    endfunction

    function entry_list_t rank(entry_list_t pool);
      entry_list_t chosen;
      int          best;
      logic [25:0] difference;
      while (chosen.size() < LANES && pool.size() > 0) begin
        best = 0;
        for (int i = 1; i < pool.size(); i++) begin
          difference = pool[i].absolute - pool[best].absolute;
          if (signed'(difference) < 0)
            best = i;
          else if (difference == 0 && pool[i] != pool[best])
            fail($sformatf("ids %0d and %0d share an absolute deadline, so the pick rests on table indices",
                           pool[i].id, pool[best].id));
        end
        chosen.push_back(pool[best]);
        pool.delete(best);
      end
      return chosen;
    endfunction

    function bit would_rank(burst_entry entry);
      entry_list_t chosen;
      entry_list_t none;
      chosen = pick(batch, 1'b1);
      foreach (chosen[i])
        if (chosen[i] == entry)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit near_expiry(burst_entry entry);
      return slack(entry) >= batch_latency - EXPIRY_SCAN - GUARD_BEFORE &&
             slack(entry) <  batch_latency + GUARD_AFTER + EXPIRY_SCAN;
    endfunction

    function void dispatch();
      entry_list_t none;
      estimate_t   value;
      batch = pick(none, 1'b0);
      changed_at    = now;
      batch_taken   = 0;
      batch_active  = 1'b1;
      guard_until   = now + GUARD_AFTER;
      last_dispatch = now;
      written_by    = -1;
      batches++;
      foreach (batch[lane]) begin
        for (int i = table_entries.size() - 1; i >= 0; i--)
          if (table_entries[i] == batch[lane])
            table_entries.delete(i);
        slots_held--;
        slot_free_early.push_back(now + READOUT_MIN);
        slot_free_late.push_back(now + READOUT_MAX);
        value = estimator::estimate(batch[lane].window, templates, batch[lane].id);
        batch[lane].expected = value.word;
        notes.push_back($sformatf("cycle %0d batch %0d lane %0d id %0d slack %0d: %s", now, batches, lane, batch[lane].id,
                                  slack(batch[lane]), describe_word(value.word)));
      end

      // Cases in which the specification leaves the pick to the design. The
      // decision may have begun before the write ended, and its first pass
      // may have visited a window stored just before then too early.
      foreach (batch[lane]) begin
        if (near_expiry(batch[lane]))
          fail($sformatf("id %0d was picked within reach of its expiry, so the pick is open", batch[lane].id));
        if (batch[lane].stored_at > release_time - GUARD_BEFORE && now - release_time < 4)
          offer_pick(rank_without(batch[lane]), batch[lane],
                     "was stored just before a register write released the dispatch");
      end
      foreach (table_entries[i])
        if (table_entries[i].state == ENTRY_STORED && near_expiry(table_entries[i]) && would_rank(table_entries[i]))
          fail($sformatf("id %0d was left within reach of its expiry, so the pick is open", table_entries[i].id));
    endfunction

    // ------------------------------------------------------------------------
    // Open pick
    // ------------------------------------------------------------------------

    function bit listed(entry_list_t list, burst_entry entry);
      foreach (list[i])
        if (list[i] == entry)
          return 1'b1;
      return 1'b0;
    endfunction

    // Entries of one pick that the other leaves out
    function int pick_difference(entry_list_t one, entry_list_t other);
      int count;
      count = 0;
      foreach (one[i])
        count += int'(!listed(other, one[i]));
      return count;
    endfunction

    function entry_list_t rank_with(entry_list_t chosen, burst_entry entry);
      entry_list_t pool;
      pool = chosen;
      pool.push_back(entry);
      return rank(pool);
    endfunction

    function entry_list_t rank_without(burst_entry entry);
      entry_list_t pool;
      foreach (batch[lane])
        if (batch[lane] != entry)
          pool.push_back(batch[lane]);
      foreach (table_entries[i])
        if (table_entries[i].state == ENTRY_STORED && !table_entries[i].expired)
          pool.push_back(table_entries[i]);
      return rank(pool);
    endfunction

    // The decision chooses among the entries that were eligible when its
    // first pass visited them, so one entry that became eligible about then
    // may have gone either way. The model follows its own pick until the
    // design shows the other, which must differ in some lane's identifier.
    function void offer_pick(entry_list_t other, burst_entry entry, string what);
      bit differs;
      if (other.size() == 0)
        return;
      differs = 1'b0;
      for (int lane = 0; lane < batch.size() && lane < other.size(); lane++)
        differs = differs || batch[lane].id != other[lane].id;
      if (pick_open || batch_taken > 0 || !differs) begin
        fail($sformatf("window of id %0d %s, so the pick is open", entry.id, what));
        return;
      end
      batch_other = other;
      pick_open   = 1'b1;
      notes.push_back($sformatf("cycle %0d: window of id %0d %s, so batch %0d may have %0d or %0d bursts", now,
                                entry.id, what, batches, batch.size(), other.size()));
    endfunction

    // The first lane whose identifiers differ settles the pick.
    function void settle_pick(int id);
      int own_id;
      int other_id;
      own_id   = batch_taken < batch.size() ? batch[batch_taken].id : -1;
      other_id = batch_taken < batch_other.size() ? batch_other[batch_taken].id : -1;
      if (own_id == other_id)
        return;
      if (id == other_id)
        take_other_pick();
      pick_open = 1'b0;
      batch_other.delete();
    endfunction

    // STATUS settles the pick where the two leave different numbers of
    // entries in the table.
    function void settle_pick_by_table(int entries);
      int other_entries;
      other_entries = table_entries.size() + pick_difference(batch, batch_other) - pick_difference(batch_other, batch);
      if (!pick_open || other_entries == table_entries.size())
        return;
      if (entries == other_entries)
        take_other_pick();
      else if (entries != table_entries.size())
        return;
      pick_open = 1'b0;
      batch_other.delete();
    endfunction

    function void take_other_pick();
      estimate_t value;
      changed_at = now;
      foreach (batch_other[lane]) begin
        if (!listed(batch, batch_other[lane])) begin
          for (int i = table_entries.size() - 1; i >= 0; i--)
            if (table_entries[i] == batch_other[lane])
              table_entries.delete(i);
          slots_held--;
          slot_free_early.push_back(last_dispatch + READOUT_MIN);
          slot_free_late.push_back(last_dispatch + READOUT_MAX);
          value = estimator::estimate(batch_other[lane].window, templates, batch_other[lane].id);
          batch_other[lane].expected = value.word;
        end
      end
      foreach (batch[lane]) begin
        if (!listed(batch_other, batch[lane])) begin
          table_entries.push_back(batch[lane]);
          slots_held++;
          foreach (slot_free_early[i]) begin
            if (slot_free_early[i] == last_dispatch + READOUT_MIN) begin
              slot_free_early.delete(i);
              slot_free_late.delete(i);
              break;
            end
          end
        end
      end
      batch = batch_other;
      foreach (batch[lane])
        notes.push_back($sformatf("cycle %0d: batch %0d lane %0d is id %0d after all", now, batches, lane,
                                  batch[lane].id));
    endfunction

    // ------------------------------------------------------------------------
    // Reports of expired entries
    // ------------------------------------------------------------------------

    // No decision starts while an expired entry whose window is not being
    // written waits for its report. An entry that expired within the last
    // scan period may not have been visited yet, so either start is taken.
    function burst_entry report_waiting();
      foreach (table_entries[i])
        if (table_entries[i].expired && table_entries[i].state != ENTRY_WRITING &&
            now - table_entries[i].expired_at >= EXPIRY_SCAN)
          return table_entries[i];
      return null;
    endfunction

    function int missed_written();
      int count;
      count = 0;
      foreach (fifo_reports[i])
        count += int'(fifo_reports[i].status == ST_MISSED);
      return count;
    endfunction

    // An expired entry whose report the design has not written, or whose
    // report the model wrote at the latest visit the design may use
    function burst_entry report_owed();
      foreach (fifo_reports[i])
        if (fifo_reports[i].status == ST_MISSED)
          return fifo_reports[i].entry;
      return report_waiting();
    endfunction

    // Start of the span in which m_est_ready has been high
    function void ready_level(bit ready);
      if (!ready)
        ready_since = now + 1;
    endfunction

    function void check_report_bound(burst_entry entry);
      longint since;
      if (entry == null || !entry.expired || entry.report_late || entry.state == ENTRY_WRITING)
        return;
      since = entry.expired_at;
      if (entry.stored_at > since)
        since = entry.stored_at;
      if (ready_since > since)
        since = ready_since;
      if (now - since > REPORT_LATEST + REPORT_TAKEN) begin
        entry.report_late = 1'b1;
        fail($sformatf("id %0d has had no report %0d cycles after it expired or its window ended, %s %0d", entry.id,
                       now - since, "over the bound of", REPORT_LATEST));
      end
    endfunction

  endclass

endpackage
