// ============================================================================
// stawell_tb.sv : self-checking testbench of the top level
// ============================================================================

module stawell_tb;

  import stawell_pkg::*;
  import stawell_model_pkg::*;
  import stawell_stimulus_pkg::*;
  import stawell_bench_pkg::*;

  // Declared here too, so that the testbench also builds on the frozen RTL
  localparam logic [15:0] REG_LEVEL_FLOOR = 16'h0138;
  localparam logic [1:0]  ST_WEAK         = 2'd3;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================

  real         dsp_period  = 8.695;
  real         hclk_period = 20.0;

  logic        dsp_clk   = 1'b0;
  logic        hclk      = 1'b0;
  logic        dsp_rst_n = 1'b1;
  logic        hresetn   = 1'b1;

  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tuser  = 1'b0;
  logic [7:0]  s_axis_tid    = '0;
  logic [63:0] m_est_data;
  logic        m_est_valid;
  logic        m_est_ready   = 1'b0;

  logic        ahb_hsel      = 1'b0;
  logic [15:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = 2'd0;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = 3'd2;
  logic [2:0]  ahb_hburst    = 3'd0;
  logic [3:0]  ahb_hprot     = 4'b0011;
  logic [31:0] ahb_hwdata    = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        other_slave_wait = 1'b0;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [19:0] scan_in   = '0;
  logic [19:0] scan_out;

  assign ahb_hready = ahb_hreadyout && !other_slave_wait;

  initial begin
    if (!$value$plusargs("period_ns=%f", dsp_period))
      dsp_period = 8.695;
    forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
  end

  // Both resets assert at 1 ns, so that a random start state sees an edge.
  initial begin
    #1.0;
    dsp_rst_n = 1'b0;
    hresetn   = 1'b0;
  end

  // hclk starts at an odd phase, since the clocks are asynchronous.
  initial begin
    #3.3;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  stawell dut (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tid    (s_axis_tid),
    .m_est_data    (m_est_data),
    .m_est_valid   (m_est_valid),
    .m_est_ready   (m_est_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string         test_name;
  bit            verbose = 1'b0;
  int            failures = 0;
  string         first_failure = "";

  preamble       signal;
  template_image standard_image;
  template_image shadow;
  schedule_model model;
  random_source  choice;

  longint        dsp_cycle  = 0;
  longint        hclk_cycle = 0;
  logic [4:0]    irq_enable_shadow = '0;
  logic [1:0]    ctrl_shadow = 2'b00;
  realtime       ctrl_changed_ns = 0.0;
  bit            lane_supply_on = 1'b1;
  bit            irq_expected = 1'b0;
  realtime       irq_changed_ns = 0.0;
  bit            irq_checks = 1'b1;
  int            hreset_length = 0;

  string         last_failure = "";
  int            repeats = 0;

  // A failure that repeats every cycle is printed once.
  function automatic void fail(string text);
    failures++;
    if (first_failure == "")
      first_failure = text;
    if (text.len() > 40 && last_failure.len() > 40 && text.substr(0, 40) == last_failure.substr(0, 40)) begin
      repeats++;
      return;
    end
    if (repeats > 0)
      $display("BENCH ERROR: the last one repeated %0d times", repeats);
    repeats = 0;
    last_failure = text;
    if (failures <= 200)
      $display("BENCH ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Sample stream and result port
  // ==========================================================================

  typedef enum int {
    READY_ALWAYS,
    READY_LOW,
    READY_RANDOM
  } ready_mode_t;

  stream_item    stream_queue [$];
  stream_item    current;
  int            beat;
  longint        present_since;
  bit            gate_open [int];
  int            blocked_gate = 0;
  ready_mode_t   ready_mode = READY_ALWAYS;
  int            ready_pulses = 0;
  bit            held_valid = 1'b0;
  logic [63:0]   held_data;
  logic [63:0]   result_words [$];
  longint        result_cycles [$];
  longint        estimate_cycles [$];
  bit            slot_checks = 1'b1;
  int            window_beat = -1;
  random_source  stream_random;

  function automatic bit in_window();
    return current != null && current.kind == ITEM_WINDOW && beat > 0;
  endfunction

  function automatic bit stream_idle();
    return current == null && stream_queue.size() == 0;
  endfunction

  // Picks the next transfer and drives its current beat.
  function automatic void drive_stream();
    logic [31:0] word;
    forever begin
      if (current == null) begin
        if (stream_queue.size() == 0) begin
          s_axis_tvalid <= 1'b0;
          blocked_gate = 0;
          return;
        end
        current = stream_queue.pop_front();
        beat = 0;
        present_since = -1;
      end
      case (current.kind)
        ITEM_PAUSE: begin
          if (current.cycles > 0) begin
            current.cycles--;
            s_axis_tvalid <= 1'b0;
            return;
          end
          current.done = 1'b1;
          current = null;
        end
        ITEM_GATE: begin
          if (!gate_open.exists(current.gate) || !gate_open[current.gate]) begin
            blocked_gate = current.gate;
            s_axis_tvalid <= 1'b0;
            return;
          end
          blocked_gate = 0;
          current.done = 1'b1;
          current = null;
        end
        ITEM_ANNOUNCE: begin
          if (present_since < 0)
            present_since = dsp_cycle;
          s_axis_tvalid <= 1'b1;
          s_axis_tuser  <= 1'b1;
          s_axis_tlast  <= 1'b1;
          s_axis_tid    <= 8'(stream_random.next());
          s_axis_tdata  <= {current.id[7:0], current.deadline[23:0]};
          return;
        end
        default: begin
          // Last beat held until the cycle that last_at names
          if (beat == N_POINTS - 1 && current.last_at != 0 && dsp_cycle < current.last_at - 1) begin
            s_axis_tvalid <= 1'b0;
            return;
          end
          word = current.window.samples.word(beat);
          s_axis_tdata <= word;
          if (beat == 0) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tuser  <= 1'b0;
            s_axis_tlast  <= 1'b0;
            s_axis_tid    <= current.id[7:0];
          end else begin
            s_axis_tvalid <= current.gaps ? stream_random.below(4) != 0 : 1'b1;
            s_axis_tuser  <= current.junk ? stream_random.next() & 1 : 1'b0;
            s_axis_tlast  <= current.junk ? stream_random.next() & 1 : beat == N_POINTS - 1;
            s_axis_tid    <= current.junk ? 8'(stream_random.next()) : current.id[7:0];
          end
          return;
        end
      endcase
    end
  endfunction

  function automatic void check_model_errors();
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
    while (model.notes.size() > 0)
      if (verbose)
        note(model.notes.pop_front());
      else
        void'(model.notes.pop_front());
  endfunction

  // ==========================================================================
  // Lane memory accesses
  // ==========================================================================

  // Expected accesses of each lane memory in one batch, from the stage rule of
  // one read and one write a cycle (specification, sections 2.4 and 2.5) and
  // the lane commands (interface specification, section 11.2).
  //   load       512 writes to work buffer 0
  //   forward    9 stages of 512 reads and 512 writes. Stage 0 reads work
  //              buffer 0, the stages ping-pong, and stage 8 writes the held
  //              spectrum, so work buffer 0 is read in 5 stages and written
  //              in 4, and work buffer 1 is read and written in 4.
  //   inverse    six, each of 9 stages. Stage 0 reads the held spectrum
  //              through the multiplier and writes one work buffer, which
  //              stages 2, 4, 6 and 8 write again and stages 1, 3, 5 and 7
  //              read. The other buffer is written in stages 1, 3, 5 and 7
  //              and read in stages 2, 4, 6 and 8.
  //   read-back  3 reads of the buffer that stage 8 wrote: the peak, whose
  //              y[n] the tracker does not keep, and its two neighbours.
  // The documents leave open which work buffer inverse stage 0 writes, so
  // either is taken, the same in all six passes. The message gives the
  // expected counts for work buffer 0.
  localparam int INVERSE_PASSES = 6;
  localparam int READ_BACKS     = 3;

  int lane_batches_checked = 0;

  function automatic string describe_accesses(int reads [3], int writes [3]);
    return $sformatf("held %0d/%0d, work0 %0d/%0d, work1 %0d/%0d (reads/writes)", reads[0], writes[0], reads[1],
                     writes[1], reads[2], writes[2]);
  endfunction

  // first is the work buffer (1 or 2) that inverse stage 0 writes.
  function automatic void expected_accesses(int first, output int reads [3], output int writes [3]);
    int second;
    second = 3 - first;
    reads  = '{0, 5 * N_POINTS, 4 * N_POINTS};
    writes = '{N_POINTS, N_POINTS + 4 * N_POINTS, 4 * N_POINTS};
    reads[0]       += INVERSE_PASSES * N_POINTS;
    reads[first]   += INVERSE_PASSES * (4 * N_POINTS + READ_BACKS);
    writes[first]  += INVERSE_PASSES * 5 * N_POINTS;
    reads[second]  += INVERSE_PASSES * 4 * N_POINTS;
    writes[second] += INVERSE_PASSES * 4 * N_POINTS;
  endfunction

  // Called when the last estimate of a batch is taken. The next batch cannot
  // start before the FIFO is empty, so no access of it is counted yet.
  function automatic void check_lane_accesses();
    int reads  [3];
    int writes [3];
    int seen_reads  [3];
    int seen_writes [3];
    bit matched;
    for (int lane = 0; lane < LANES; lane++) begin
      seen_reads  = lane_reads[lane];
      seen_writes = lane_writes[lane];
      matched = 1'b0;
      for (int first = 1; first <= 2; first++) begin
        expected_accesses(first, reads, writes);
        if (seen_reads == reads && seen_writes == writes)
          matched = 1'b1;
      end
      if (!matched) begin
        expected_accesses(1, reads, writes);
        fail($sformatf("lane %0d memory accesses in batch %0d: %s, expected %s", lane, model.batches,
                       describe_accesses(seen_reads, seen_writes), describe_accesses(reads, writes)));
      end
    end
    lane_batches_checked++;
    clear_lane_accesses();
  endfunction

  int dsp_released = 0;

  always @(posedge dsp_clk) begin
    int serial;
    bit batch_open;
    dsp_cycle++;

    if (!dsp_rst_n) begin
      // No port is ready while its logic is in reset. From a random start
      // state the first reset acts only at the first clock edge.
      if (s_axis_tready && dsp_cycle > 2)
        fail("s_axis_tready is high while dsp_rst_n is asserted");
      if (m_est_valid && dsp_cycle > 2)
        fail("m_est_valid is high while dsp_rst_n is asserted");
      dsp_released = 0;
      if (current != null && (current.kind == ITEM_WINDOW || current.kind == ITEM_ANNOUNCE)) begin
        current.aborted = 1'b1;
        current.done = 1'b1;
        current = null;
      end
      held_valid = 1'b0;
      window_beat = -1;
      irq_enable_shadow = '0;
      ctrl_shadow = 2'b00;
      model.reset();
      clear_lane_accesses();
      s_axis_tvalid <= 1'b0;
    end else begin
      dsp_released++;
      if (dsp_released == 1 && s_axis_tready)
        fail("s_axis_tready is high in the first cycle after the dsp reset pin is released");
      if (dsp_released == 1 && m_est_valid)
        fail("m_est_valid is high in the first cycle after the dsp reset pin is released");

      // Stream handshake
      if (in_window() && !s_axis_tready)
        fail($sformatf("s_axis_tready fell inside the window of id %0d at beat %0d", current.id, beat));
      if (!in_window() && dsp_released > 6 && slot_checks && !test_mode) begin
        if (!s_axis_tready && model.slots_used_most() < SLOTS)
          fail($sformatf("s_axis_tready is low between transfers with at most %0d slots in use; %s",
                         model.slots_used_most(), model.describe()));
        if (s_axis_tready && model.slots_used_least() >= SLOTS)
          fail($sformatf("s_axis_tready is high between transfers with all eight slots in use; %s",
                         model.describe()));
      end
      if (s_axis_tvalid && s_axis_tready && current != null) begin
        serial = model.stream_beat(s_axis_tuser, s_axis_tid, s_axis_tdata, int'(dsp_cycle - present_since - 1));
        if (current.kind == ITEM_ANNOUNCE) begin
          current.serial = serial;
          current.done = 1'b1;
          current = null;
        end else begin
          if (beat == 0) begin
            current.first_beat_at = dsp_cycle;
            current.first_beat_ns = $realtime;
          end
          beat++;
          if (beat == N_POINTS) begin
            current.last_beat_at = dsp_cycle;
            current.last_beat_ns = $realtime;
            current.done = 1'b1;
            current = null;
          end
        end
      end

      // Result handshake
      if (held_valid && (m_est_valid !== 1'b1 || m_est_data !== held_data))
        fail($sformatf("m_est changed from %016h while it waited for ready", held_data));
      if (m_est_valid && m_est_ready) begin
        if (verbose)
          note($sformatf("result %0d: %s", result_words.size(), describe_word(m_est_data)));
        result_words.push_back(m_est_data);
        result_cycles.push_back(dsp_cycle);
        if (m_est_data[63:62] == ST_ESTIMATE)
          estimate_cycles.push_back(dsp_cycle);
        batch_open = model.batch_active;
        model.result_taken(m_est_data);
        if (batch_open && !model.batch_active)
          check_lane_accesses();
      end
      held_valid = m_est_valid && !m_est_ready;
      held_data  = m_est_data;

      model.ready_level(m_est_ready);
      model.step();
      check_model_errors();
      drive_stream();
      window_beat = in_window() ? beat : -1;
    end

    if (ready_pulses > 0) begin
      m_est_ready <= 1'b1;
      ready_pulses--;
    end else begin
      case (ready_mode)
        READY_ALWAYS: m_est_ready <= 1'b1;
        READY_LOW:    m_est_ready <= 1'b0;
        default:      m_est_ready <= stream_random.below(3) != 0;
      endcase
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;
  localparam int AHB_TIMEOUT  = 4000;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    int          at_release;
    int          release_number;
    int          wanted;
    int          ticket;
  } ahb_request_t;

  typedef enum int {
    AHB_IDLE,
    AHB_ADDRESS,
    AHB_DATA
  } ahb_state_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t ahb_current;
  ahb_state_t   ahb_state = AHB_IDLE;
  int           ahb_issued = 0;
  int           ahb_completed = 0;
  int           ahb_sampled = 0;
  logic [31:0]  ahb_read_data [int];
  int           ahb_response [int];
  realtime      ahb_done_ns [int];
  realtime      ahb_sampled_ns [int];
  longint       ahb_sampled_cycle [int];
  int           ahb_waits;
  bit           ahb_error_first;
  bit           hreset_release_next = 1'b0;
  int           hclk_released = 0;
  int           hreset_pulses = 0;
  longint       accesses = 0;

  // A test may drive the bus itself while no access of the master is open.
  bit           ahb_direct = 1'b0;

  function automatic void ahb_drive_address(ahb_request_t request);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= request.address;
    ahb_htrans <= request.trans;
    ahb_hwrite <= request.write;
    ahb_hsize  <= request.size;
    ahb_hburst <= 3'(stream_random.next());
    ahb_hprot  <= 4'(stream_random.next());
    ahb_hwdata <= 32'(stream_random.next());
  endfunction

  function automatic void ahb_drive_idle();
    if (ahb_direct)
      return;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwrite <= 1'b0;
  endfunction

  function automatic void ahb_finish(int response, logic [31:0] data);
    ahb_read_data[ahb_current.ticket] = data;
    ahb_response[ahb_current.ticket]  = response;
    ahb_done_ns[ahb_current.ticket]   = $realtime;
    if (ahb_current.wanted >= 0 && response != ahb_current.wanted)
      fail($sformatf("AHB %s of %04h ended with %s", ahb_current.write ? "write" : "read", ahb_current.address,
                     response == RESP_OKAY ? "OKAY" : response == RESP_ERROR ? "ERROR" : "an hresetn abort"));
    if (response == RESP_OKAY && ahb_current.write && ahb_current.trans == 2'd2 && ahb_current.at_release != 0)
      apply_write(ahb_current.address, ahb_current.data);
    ahb_completed++;
  endfunction

  // The model follows a register from the end of the write that set it. A
  // floor write may act in any cycle from its address phase to its end, and
  // the model keeps that span, since an estimate takes the floor of the
  // cycle in which it is written.
  function automatic void apply_write(logic [15:0] address, logic [31:0] data);
    int candidate;
    int index;
    int since;
    if (address >= TEMPLATE_BASE && address < 16'h7000) begin
      candidate = (address - TEMPLATE_BASE) >> 12;
      index     = address[11:3];
      if (address[2])
        shadow.word[candidate][index][63:32] = data;
      else
        shadow.word[candidate][index][31:0] = data;
      return;
    end
    case (address)
      REG_CTRL: begin
        model.set_control(data[0], data[1]);
        ctrl_shadow = data[1:0];
        ctrl_changed_ns = $realtime;
      end
      REG_POWER:         model.set_power(data[0], data[1]);
      REG_BATCH_LATENCY: model.set_batch_latency(int'(data[23:0]));
      REG_LEVEL_FLOOR: begin
        since = int'(($realtime - ahb_sampled_ns[ahb_current.ticket]) / dsp_period) + 2;
        model.set_floor(int'(data[5:0]), model.now - since);
      end
      REG_DROP_COUNT, REG_REJECT_COUNT, REG_LOST_COUNT, REG_MISSED_COUNT:
        model.clear_counters({16'h0, address});
      REG_IRQ_STATUS:    model.irq_status = model.irq_status & ~data[4:0];
      REG_IRQ_ENABLE:    irq_enable_shadow = data[4:0];
      default: ;
    endcase
  endfunction

  always @(posedge hclk) begin
    hclk_cycle++;
    if (!hresetn) begin
      hclk_released = 0;
      if (ahb_state != AHB_IDLE)
        ahb_finish(RESP_ABORTED, '0);
      ahb_state = AHB_IDLE;
      if (hreset_release_next && ahb_queue.size() > 0 && ahb_queue[0].at_release == 0 &&
          ahb_queue[0].release_number == hreset_pulses) begin
        ahb_current = ahb_queue.pop_front();
        ahb_drive_address(ahb_current);
        ahb_state = AHB_ADDRESS;
      end else begin
        ahb_drive_idle();
      end
    end else begin
      hclk_released++;
      case (ahb_state)
        AHB_ADDRESS: begin
          if (ahb_hready) begin
            ahb_sampled++;
            if (ahb_current.write && ahb_current.address inside {REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_MBIST_CTRL})
              irq_changed_ns = $realtime;
            ahb_sampled_ns[ahb_current.ticket] = $realtime;
            ahb_sampled_cycle[ahb_current.ticket] = dsp_cycle;
            ahb_hwdata <= ahb_current.data;
            ahb_drive_idle();
            ahb_state = AHB_DATA;
            ahb_waits = 0;
            ahb_error_first = 1'b0;
          end
        end
        AHB_DATA: begin
          if (ahb_hreadyout) begin
            if (ahb_hresp && !ahb_error_first)
              fail($sformatf("ERROR response to %04h without its first cycle", ahb_current.address));
            if (!ahb_hresp && ahb_error_first)
              fail($sformatf("ERROR response to %04h lost HRESP in its second cycle", ahb_current.address));
            if (ahb_current.trans != 2'd2 && (ahb_waits != 0 || ahb_hresp))
              fail($sformatf("IDLE or BUSY transfer got %0d wait states and HRESP %b", ahb_waits, ahb_hresp));
            accesses++;
            ahb_finish(ahb_hresp ? RESP_ERROR : RESP_OKAY, ahb_hrdata);
            ahb_state = AHB_IDLE;
          end else begin
            if (ahb_error_first)
              fail($sformatf("ERROR response to %04h took more than two cycles", ahb_current.address));
            ahb_error_first = ahb_hresp;
            ahb_waits++;
            if (ahb_waits > AHB_TIMEOUT) begin
              fail($sformatf("AHB access to %04h never completed", ahb_current.address));
              ahb_finish(RESP_ABORTED, '0);
              ahb_state = AHB_IDLE;
            end
          end
        end
        default: ;
      endcase
      // After hresetn an access waits for the synchronized release, unless it
      // asks for an earlier cycle.
      if (ahb_state == AHB_IDLE) begin
        if (ahb_queue.size() > 0 && (ahb_queue[0].at_release < 0 && hclk_released >= 2 ||
                                     ahb_queue[0].at_release >= 0 && hclk_released >= ahb_queue[0].at_release &&
                                     ahb_queue[0].release_number == hreset_pulses)) begin
          ahb_current = ahb_queue.pop_front();
          ahb_drive_address(ahb_current);
          ahb_state = AHB_ADDRESS;
        end else begin
          ahb_drive_idle();
        end
      end
    end
  end

  function automatic int ahb_post(bit write, logic [15:0] address, logic [31:0] data, int wanted,
                                  logic [2:0] size = 3'd2, logic [1:0] trans = 2'd2, int at_release = -1);
    ahb_request_t request;
    request.write      = write;
    request.address    = address;
    request.data       = data;
    request.size       = size;
    request.trans      = trans;
    request.at_release = at_release;
    request.release_number = hreset_pulses + 1;
    request.wanted     = wanted;
    request.ticket     = ahb_issued++;
    ahb_queue.push_back(request);
    return request.ticket;
  endfunction

  task automatic ahb_wait(int ticket, output logic [31:0] data, output int response);
    while (ahb_completed <= ticket)
      @(posedge hclk);
    data     = ahb_read_data[ticket];
    response = ahb_response[ticket];
    ahb_read_data.delete(ticket);
    ahb_response.delete(ticket);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input int wanted = RESP_OKAY);
    int response;
    ahb_wait(ahb_post(1'b0, address, '0, wanted), data, response);
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, int wanted = RESP_OKAY);
    logic [31:0] unused;
    int          response;
    ahb_wait(ahb_post(1'b1, address, data, wanted), unused, response);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ($isunknown(value))
      fail($sformatf("%s: register %04h reads %08h, with unknown bits", what, address, value));
    else if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, value,
                     expected, mask));
  endtask

  task automatic wait_all_ahb();
    while (ahb_completed != ahb_issued)
      @(posedge hclk);
  endtask

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  // The expected level moves with the model, which may lag the design by one
  // table scan, so the pin is compared only once the expectation has settled.
  always @(posedge hclk) begin
    bit expected;
    expected = |(model.irq_status & irq_enable_shadow);
    if (expected != irq_expected || !dsp_rst_n || !hresetn || model.retire_possible()) begin
      irq_expected = expected;
      irq_changed_ns = $realtime;
    end
    if (!hresetn && hreset_length > 1) begin
      if (irq)
        fail("irq is high while hresetn is asserted");
      if (!ahb_hreadyout)
        fail("ahb_hreadyout is low while hresetn is asserted");
    end
    if (hresetn && irq_checks && hclk_released > 4 &&
        $realtime - irq_changed_ns > 4.0 * hclk_period + real'(EXPIRY_SCAN + 16) * dsp_period &&
        irq != irq_expected)
      fail($sformatf("irq is %b, expected %b from IRQ_STATUS %05b and IRQ_ENABLE %05b", irq, irq_expected,
                     model.irq_status, irq_enable_shadow));
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic dsp_reset_pulse(realtime length_ns);
    dsp_rst_n = 1'b0;
    #(length_ns);
    dsp_rst_n = 1'b1;
  endtask

  // The release lands just after an hclk edge k. An access posted with
  // at_release d is driven at edge k + d and sampled one edge later.
  task automatic hreset_pulse(int cycles);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b0;
    hreset_pulses++;
    hreset_length = 0;
    repeat (cycles - 1) begin
      @(posedge hclk);
      hreset_length++;
    end
    hreset_release_next = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    hreset_release_next = 1'b0;
    hreset_length = 0;
  endtask

  task automatic wait_dsp_cycles(int cycles);
    repeat (cycles)
      @(posedge dsp_clk);
  endtask

  task automatic wait_hclk_cycles(int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  task automatic wait_dsp_ready();
    logic [31:0] value;
    for (int tries = 0; tries < 200; tries++) begin
      reg_read(REG_HSTATUS, value);
      if (value[0] == 1'b0)
        return;
    end
    fail("DSP_IN_RESET never cleared");
  endtask

  // ==========================================================================
  // Status
  // ==========================================================================

  logic [31:0] last_status;
  realtime     last_status_ns;
  int          status_samples = 0;
  bit          watch_status = 1'b0;
  int          lane_cycles_max = 0;
  int          batches_seen = 0;
  bit          last_busy = 1'b0;

  function automatic int field(logic [31:0] value, int low, int width);
    return int'((value >> low) & ((32'd1 << width) - 1));
  endfunction

  // STAGE against the time spent in its step
  localparam int STAGE_SPAN = 4698 / 9;
  localparam int STAGE_GAP  = 400;

  int     stage_step        = -1;
  longint stage_step_after  = -1;
  longint stage_step_before = -1;
  longint stage_read_start  = -1;
  longint stage_read_end    = -1;

  // The value of a read is taken somewhere between its start and its end.
  // A step change is dated only between two close reads, and the dating is
  // dropped at any wider gap, since a batch could have ended and started
  // again unseen. STAGE may be one off either way at a stage boundary, and
  // may still show the last step's stage for a few cycles into a step.
  function automatic void check_stage(int step, int stage, longint start_cycle);
    longint least;
    longint most;
    if (start_cycle - stage_read_end > STAGE_GAP || dsp_released < dsp_cycle - start_cycle + 8) begin
      stage_step = -1;
      stage_step_after = -1;
    end else if (step != stage_step) begin
      stage_step_after  = stage_step < 0 ? -1 : stage_read_start;
      stage_step_before = dsp_cycle;
      stage_step        = step;
    end
    stage_read_start = start_cycle;
    stage_read_end   = dsp_cycle;
    if (step < 3 || step > 9 || stage_step_after < 0 || stage_step_before - stage_step_after > STAGE_GAP ||
        start_cycle - stage_step_before < 16)
      return;
    least = (start_cycle - stage_step_before) / STAGE_SPAN - 1;
    most  = (dsp_cycle - stage_step_after) / STAGE_SPAN + 1;
    if (least > 8)
      least = 8;
    if (stage < least || stage > most)
      fail($sformatf("STATUS has STAGE %0d in step %0d, %0d to %0d cycles after the step began", stage, step,
                     start_cycle - stage_step_before, dsp_cycle - stage_step_after));
  endfunction

  // Fields that the model knows are compared when nothing moved around the read.
  function automatic void check_status(logic [31:0] value, longint start_cycle);
    int         busy;
    int         step;
    int         stage;
    burst_entry owed;
    if ($isunknown(value)) begin
      fail($sformatf("STATUS reads %08h, with unknown bits", value));
      return;
    end
    busy  = value[0];
    step  = field(value, 2, 4);
    stage = field(value, 6, 4);
    check_stage(step, stage, start_cycle);
    if (value[31:26] != 0)
      fail($sformatf("STATUS reserved bits are set: %08h", value));
    if (!busy && step != 0)
      fail($sformatf("STATUS has STEP %0d while not busy", step));
    if (busy && (step < 1 || step > 10))
      fail($sformatf("STATUS has STEP %0d while busy", step));
    if (step >= 3 && step <= 9 && stage > 8)
      fail($sformatf("STATUS has STAGE %0d in step %0d", stage, step));
    if ((step < 3 || step > 9) && stage != 0)
      fail($sformatf("STATUS has STAGE %0d outside a transform, in step %0d", stage, step));
    if ($realtime - ctrl_changed_ns > 64.0 * hclk_period && value[1] != (ctrl_shadow[1] && !busy))
      fail($sformatf("STATUS.TPL_READY is %b with TPL_LOAD %b and BUSY %b", value[1], ctrl_shadow[1], busy));
    owed = model.report_owed();
    if (busy && dsp_rst_n && !model.batch_active && owed != null && model.blocked_since >= 0 &&
        model.blocked_since < model.now - (dsp_cycle - start_cycle) - 8)
      fail($sformatf("STATUS shows a batch while id %0d, expired %0d cycles before, waits for its report", owed.id,
                     model.now - owed.expired_at));
    if (!dsp_rst_n || model.now < 64 || model.changed_at >= model.now - (dsp_cycle - start_cycle) - 64)
      return;
    if (step == 1 || model.last_dispatch >= model.now - (dsp_cycle - start_cycle) - DECISION_MAX - 64 ||
        model.retire_possible())
      return;
    model.settle_pick_by_table(field(value, 14, 6));
    if (field(value, 14, 6) != model.table_entries.size())
      fail($sformatf("STATUS shows %0d table entries, the model %0d", field(value, 14, 6),
                     model.table_entries.size()));
    if (step != 2 && field(value, 10, 4) != model.stored_count())
      fail($sformatf("STATUS shows %0d stored windows, the model %0d", field(value, 10, 4), model.stored_count()));
    if (!busy && field(value, 23, 3) != 0)
      fail($sformatf("STATUS shows %0d reserved places while no batch runs", field(value, 23, 3)));
    if (!busy && field(value, 20, 3) != model.fifo_occupancy())
      fail($sformatf("STATUS shows %0d FIFO words, the model %0d", field(value, 20, 3), model.fifo_occupancy()));
    if (busy && step >= 2 && step <= 9 && field(value, 23, 3) != model.batch.size() - model.batch_taken)
      fail($sformatf("STATUS shows %0d reserved places, the model %0d", field(value, 23, 3),
                     model.batch.size() - model.batch_taken));
    if (busy && step >= 2 && step <= 9 && field(value, 20, 3) != model.fifo_reports.size())
      fail($sformatf("STATUS shows %0d FIFO words during the batch, the model %0d", field(value, 20, 3),
                     model.fifo_reports.size()));
  endfunction

  task automatic read_status(output logic [31:0] value);
    longint start_cycle;
    start_cycle = dsp_cycle;
    reg_read(REG_STATUS, value);
    check_status(value, start_cycle);
    if (dsp_rst_n && !$isunknown(value) && !value[0])
      model.batch_idle_seen(model.now - (dsp_cycle - start_cycle));
    if (last_busy && !value[0])
      batches_seen++;
    last_busy = value[0];
    last_status = value;
    last_status_ns = $realtime;
    status_samples++;
  endtask

  task automatic note_batch_cycles();
    logic [31:0] value;
    reg_read(REG_BATCH_CYCLES, value);
    if (value[31:18] != 0)
      fail($sformatf("BATCH_CYCLES reserved bits are set: %08h", value));
    if (value[17:0] > 36000)
      fail($sformatf("BATCH_CYCLES is %0d, over the lane budget of 36,000", value[17:0]));
    if (value[17:0] < 16000)
      fail($sformatf("BATCH_CYCLES is %0d, too short for seven transforms", value[17:0]));
    if (int'(value[17:0]) > lane_cycles_max)
      lane_cycles_max = value[17:0];
  endtask

  // Polls STATUS while watch_status is set, and reads BATCH_CYCLES after each batch.
  // Batches follow each other within a few cycles under load, so the end of
  // one is seen as the step falling from the last inverse pass.
  initial begin
    logic [31:0] value;
    int          last_step;
    int          step;
    last_step = 0;
    forever begin
      while (!(watch_status && hresetn && dsp_rst_n))
        @(posedge hclk);
      read_status(value);
      step = field(value, 2, 4);
      if (last_step >= 9 && step < 9 && dsp_rst_n)
        note_batch_cycles();
      last_step = step;
    end
  end

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, longint timeout_cycles, string what);
    logic [31:0] sample;
    longint      start;
    start = dsp_cycle;
    forever begin
      read_status(sample);
      if ((sample & mask) == value)
        return;
      if (dsp_cycle - start > timeout_cycles) begin
        fail($sformatf("timed out waiting for %s (STATUS %08h)", what, sample));
        return;
      end
    end
  endtask

  task automatic wait_batch_end(longint timeout_cycles);
    logic [31:0] sample;
    longint      start;
    start = dsp_cycle;
    forever begin
      read_status(sample);
      if (!sample[0]) begin
        note_batch_cycles();
        return;
      end
      if (dsp_cycle - start > timeout_cycles) begin
        fail("timed out waiting for the batch to end");
        return;
      end
      wait_hclk_cycles(20);
    end
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  int next_id = 1;

  function automatic int fresh_id();
    int id;
    id = next_id;
    next_id = (next_id + 1) % 256;
    return id;
  endfunction

  function automatic burst_window new_window(int kind);
    burst_window window;
    string       complaint;
    window = make_window(signal, choice, kind);
    complaint = window.sanity(standard_image);
    if (complaint != "")
      fail({"reference model sanity: ", complaint});
    return window;
  endfunction

  function automatic stream_item announce(int id, int deadline);
    stream_item item;
    item = new();
    item.kind     = ITEM_ANNOUNCE;
    item.id       = id;
    item.deadline = deadline;
    item.serial   = -1;
    stream_queue.push_back(item);
    return item;
  endfunction

  function automatic stream_item send_window(int id, burst_window window, bit gaps = 1'b0, bit junk = 1'b0);
    stream_item item;
    item = new();
    item.kind   = ITEM_WINDOW;
    item.id     = id;
    item.window = window != null ? window : new_window(id);
    item.gaps   = gaps;
    item.junk   = junk;
    stream_queue.push_back(item);
    return item;
  endfunction

  function automatic void stream_pause(int cycles);
    stream_item item;
    item = new();
    item.kind   = ITEM_PAUSE;
    item.cycles = cycles;
    stream_queue.push_back(item);
  endfunction

  function automatic void stream_gate(int name);
    stream_item item;
    item = new();
    item.kind = ITEM_GATE;
    item.gate = name;
    gate_open[name] = 1'b0;
    stream_queue.push_back(item);
  endfunction

  task automatic wait_stream_idle(longint timeout_cycles);
    longint start;
    start = dsp_cycle;
    while (!stream_idle()) begin
      @(posedge dsp_clk);
      if (dsp_cycle - start > timeout_cycles) begin
        fail("timed out waiting for the stream to drain");
        return;
      end
    end
  endtask

  task automatic wait_item(stream_item item, longint timeout_cycles);
    longint start;
    start = dsp_cycle;
    while (!item.done) begin
      @(posedge dsp_clk);
      if (dsp_cycle - start > timeout_cycles) begin
        fail($sformatf("timed out waiting for the transfer of id %0d", item.id));
        return;
      end
    end
  endtask

  task automatic wait_results(int count, longint timeout_cycles);
    longint start;
    start = dsp_cycle;
    while (result_words.size() < count) begin
      @(posedge dsp_clk);
      if (dsp_cycle - start > timeout_cycles) begin
        fail($sformatf("timed out waiting for result %0d, %0d came", count, result_words.size()));
        return;
      end
    end
  endtask

  task automatic wait_drained(longint timeout_cycles);
    longint start;
    start = dsp_cycle;
    while (!stream_idle() || model.open_bursts() > 0 || model.batch_active || model.fifo_occupancy() > 0 ||
           model.holding_full) begin
      @(posedge dsp_clk);
      if (dsp_cycle - start > timeout_cycles) begin
        fail($sformatf("timed out with %0d bursts open", model.open_bursts()));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic load_templates(template_image image, bit hold, int first_candidate = 0, int last_candidate = 2);
    reg_write(REG_CTRL, {30'd0, 1'b1, hold});
    wait_status(32'h2, 32'h2, 100000, "TPL_READY");
    for (int c = first_candidate; c <= last_candidate; c++)
      for (int k = 0; k < N_POINTS; k++)
        for (int h = 0; h < 2; h++)
          void'(ahb_post(1'b1, TEMPLATE_BASE + 16'(c * 16'h1000 + k * 8 + h * 4),
                         image.word[c][k][h * 32 +: 32], RESP_OKAY));
    wait_all_ahb();
    reg_write(REG_CTRL, {30'd0, 1'b0, hold});
  endtask

  // The image goes straight into the three template macros.
  task automatic preload_templates(template_image image);
    int found;
    int candidate;
    found = 0;
    preload_image.delete();
    foreach (macro_path[number]) begin
      candidate = template_candidate(macro_path[number]);
      if (macro_width[number] == 64 && candidate >= 0) begin
        preload_image[number] = image.word[candidate];
        found++;
      end
    end
    if (found != 3)
      fail($sformatf("%0d template memory models found for the preload, expected 3", found));
    -> preload_now;
    #1.0;
  endtask

  // A full load takes about 70,000 cycles, so most runs preload the templates
  // and write only the two strongest bins of each half over AHB. Those are
  // preloaded negated, so that a write that is lost changes the estimates.
  task automatic fill_templates(template_image image, bit hold);
    template_image preloaded;
    int            strongest [3][2][2];
    int            strength [3][2][2];
    int            level;
    logic [31:0]   value;
    preloaded = image.copy();
    for (int c = 0; c < 3; c++)
      for (int h = 0; h < 2; h++) begin
        strength[c][h] = '{-1, -1};
        for (int k = 0; k < N_POINTS; k++) begin
          value = image.word[c][k][h * 32 +: 32];
          level = magnitude16(value[31:16]) + magnitude16(value[15:0]);
          if (level > strength[c][h][0]) begin
            strength[c][h][1]  = strength[c][h][0];
            strongest[c][h][1] = strongest[c][h][0];
            strength[c][h][0]  = level;
            strongest[c][h][0] = k;
          end else if (level > strength[c][h][1]) begin
            strength[c][h][1]  = level;
            strongest[c][h][1] = k;
          end
        end
        for (int j = 0; j < 2; j++) begin
          value = image.word[c][strongest[c][h][j]][h * 32 +: 32];
          preloaded.word[c][strongest[c][h][j]][h * 32 +: 32] =
            {16'(sat16(-int'(signed'(value[31:16])))), 16'(sat16(-int'(signed'(value[15:0]))))};
        end
      end
    preload_templates(preloaded);
    reg_write(REG_CTRL, {30'd0, 1'b1, hold});
    wait_status(32'h2, 32'h2, 100000, "TPL_READY");
    for (int c = 0; c < 3; c++)
      for (int h = 0; h < 2; h++)
        for (int j = 0; j < 2; j++)
          void'(ahb_post(1'b1, TEMPLATE_BASE + 16'(c * 16'h1000 + strongest[c][h][j] * 8 + h * 4),
                         image.word[c][strongest[c][h][j]][h * 32 +: 32], RESP_OKAY));
    wait_all_ahb();
    reg_write(REG_CTRL, {30'd0, 1'b0, hold});
  endtask

  function automatic int magnitude16(logic [15:0] part);
    return part[15] ? -int'(signed'(part)) : int'(part);
  endfunction

  task automatic power_up(bit hold_after);
    reg_write(REG_POWER, 32'h1);
    wait_hclk_cycles(8);
    reg_write(REG_POWER, 32'h0);
    reg_write(REG_CTRL, {31'd0, hold_after});
  endtask

  task automatic check_reset_values(string when);
    reg_expect(REG_ID,            ID_VALUE,            32'hFFFF_FFFF, when);
    reg_expect(REG_HSTATUS,       32'h0,               32'hFFFF_FFFF, when);
    reg_expect(REG_CTRL,          32'h0,               32'hFFFF_FFFF, when);
    reg_expect(REG_POWER,         32'h3,               32'hFFFF_FFFF, when);
    reg_expect(REG_BATCH_LATENCY, BATCH_LATENCY_RST,   32'hFFFF_FFFF, when);
    reg_expect(REG_DROP_COUNT,    32'h0,               32'hFFFF_FFFF, when);
    reg_expect(REG_REJECT_COUNT,  32'h0,               32'hFFFF_FFFF, when);
    reg_expect(REG_LOST_COUNT,    32'h0,               32'hFFFF_FFFF, when);
    reg_expect(REG_MISSED_COUNT,  32'h0,               32'hFFFF_FFFF, when);
    reg_expect(REG_IRQ_STATUS,    32'h0,               32'hFFFF_FFFF, when);
    reg_expect(REG_IRQ_ENABLE,    32'h0,               32'hFFFF_FFFF, when);
    reg_expect(REG_STATUS,        32'h0,               32'hFFFF_FFFD, when);
  endtask

  // Both resets are held for more than their minimum of 8 hclk cycles.
  task automatic release_resets();
    #(10.0 * hclk_period);
    @(posedge dsp_clk);
    #1.0;
    dsp_rst_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    wait_dsp_ready();
  endtask

  // A run that holds a second test starts it from both resets, as at
  // power-on, since sign-off allows the bench twelve runs. The templates
  // keep their contents.
  task automatic restart();
    wait_all_ahb();
    @(posedge hclk);
    #1.0;
    hresetn   = 1'b0;
    dsp_rst_n = 1'b0;
  endtask

  typedef enum int {
    TEMPLATES_FULL,
    TEMPLATES_PRELOADED
  } template_load_t;

  task automatic bring_up(template_load_t load, bit hold_after);
    release_resets();
    check_reset_values("after power-on reset");
    if (load == TEMPLATES_FULL)
      load_templates(shadow, 1'b1);
    else
      fill_templates(shadow, 1'b1);
    power_up(hold_after);
  endtask

  // ==========================================================================
  // Counters and closing checks
  // ==========================================================================

  task automatic check_counters(string when);
    reg_expect(REG_DROP_COUNT,   model.drop_count,   32'hFFFF_FFFF, {when, ": DROP_COUNT"});
    reg_expect(REG_REJECT_COUNT, model.reject_count, 32'hFFFF_FFFF, {when, ": REJECT_COUNT"});
    reg_expect(REG_LOST_COUNT,   model.lost_count,   32'hFFFF_FFFF, {when, ": LOST_COUNT"});
    reg_expect(REG_MISSED_COUNT, model.missed_count, 32'hFFFF_FFFF, {when, ": MISSED_COUNT"});
    reg_expect(REG_IRQ_STATUS,   model.irq_status,   32'hFFFF_FFFE, {when, ": IRQ_STATUS"});
  endtask

  // Every burst whose result the model knows has exactly that result.
  function automatic void check_outcomes(bit drained);
    int open;
    int counted [outcome_t];
    open = 0;
    foreach (model.outcome[serial]) begin
      counted[model.outcome[serial]] = counted.exists(model.outcome[serial]) ? counted[model.outcome[serial]] + 1 : 1;
      case (model.outcome[serial])
        OUTCOME_OPEN: begin
          open++;
          if (drained)
            fail($sformatf("burst id %0d never gave a result", model.burst_id[serial]));
        end
        OUTCOME_LOST, OUTCOME_CUT:
          if (model.delivered[serial])
            fail($sformatf("burst id %0d has a result though its report was lost", model.burst_id[serial]));
        default:
          if (!model.delivered[serial])
            fail($sformatf("burst id %0d (outcome %s) never gave its result", model.burst_id[serial],
                           model.outcome[serial].name()));
      endcase
    end
    note($sformatf("bursts: %0d estimated, %0d missed, %0d rejected, %0d lost, %0d cut by reset, %0d open",
                   counted.exists(OUTCOME_ESTIMATE) ? counted[OUTCOME_ESTIMATE] : 0,
                   counted.exists(OUTCOME_MISSED) ? counted[OUTCOME_MISSED] : 0,
                   counted.exists(OUTCOME_REJECTED) ? counted[OUTCOME_REJECTED] : 0,
                   counted.exists(OUTCOME_LOST) ? counted[OUTCOME_LOST] : 0,
                   counted.exists(OUTCOME_CUT) ? counted[OUTCOME_CUT] : 0, open));
  endfunction

  task automatic finish_test();
    int level;
    int lowest;
    int highest;
    int at_zero;
    int at_top;
    int weak_count;
    watch_status = 1'b0;
    wait_all_ahb();
    check_model_errors();
    if (lane_cycles_max > 0)
      $display("FIGURE lane_cycles %0d", lane_cycles_max);
    $display("runs: %0d AHB accesses, %0d results, %0d batches in the model, %0d dsp cycles", accesses,
             result_words.size(), model.batches, dsp_cycle);
    $display("lane memory accesses checked in %0d batches", lane_batches_checked);

    // Level range of the estimates
    lowest  = 64;
    highest = -1;
    at_zero = 0;
    at_top  = 0;
    weak_count = 0;
    foreach (result_words[i]) begin
      weak_count += int'(result_words[i][63:62] == ST_WEAK);
      if (result_words[i][63:62] == ST_ESTIMATE || result_words[i][63:62] == ST_WEAK) begin
        level   = int'(result_words[i][5:0]);
        lowest  = level < lowest ? level : lowest;
        highest = level > highest ? level : highest;
        at_zero += int'(level == 0);
        at_top  += int'(level == 63);
      end
    end
    if (highest >= 0)
      $display("estimate levels %0d to %0d, %0d at 0 and %0d at 63, %0d weak", lowest, highest, at_zero, at_top,
               weak_count);

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", failures, first_failure);
    $finish;
  endtask

  `include "stawell_tb_tests.svh"

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int  headroom [3];
    int  seed;
    real limit_ms;
    headroom = '{0, 0, 0};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("limit_ms=%f", limit_ms))
      limit_ms = 8.0;
    signal         = new(7);
    standard_image = signal.templates(headroom);
    shadow         = standard_image.copy();
    model          = new(shadow);
    choice         = new(seed * 31 + 5);
    stream_random  = new(seed * 17 + 3);
    fork
      begin
        #(limit_ms * 1.0e6);
        fail($sformatf("watchdog: the test did not end within %0.1f ms", limit_ms));
        finish_test();
      end
    join_none
    note($sformatf("test %s, seed %0d, dsp_clk period %0.3f ns", test_name, seed, dsp_period));
    run_test(test_name);
    finish_test();
  end

endmodule
