// ============================================================================
// sequence_probe.sv : measured delays of the power and reset sequences
// ============================================================================

// Runs beside the testbench with +test=power_cycle.
module sequence_probe;

  import stawell_pkg::*;

  localparam int AHB_LIMIT    = 256;
  localparam int SETTLE_DSP   = 16;
  localparam int RELEASE_HCLK = 16;

  typedef struct {
    realtime at;
    logic    value;
  } change_t;

  // ==========================================================================
  // Change records
  // ==========================================================================

  change_t reg_iso_log [$];
  change_t reg_reset_log [$];
  change_t iso_en_log [$];
  change_t pass_log [$];
  change_t pin_log [$];
  change_t sync_log [$];
  change_t flag_log [$];
  change_t hreset_log [$];

  wire [3:0] clamp_pass = {stawell_tb.dut.u_port3.u_clamp.iso_pass, stawell_tb.dut.u_port2.u_clamp.iso_pass,
                           stawell_tb.dut.u_port1.u_clamp.iso_pass, stawell_tb.dut.u_port0.u_clamp.iso_pass};

  // A four-bit group is logged as one value once all its bits agree
  function automatic logic all_of(logic [3:0] bits);
    if (bits === 4'b1111)
      return 1'b1;
    if (bits === 4'b0000)
      return 1'b0;
    return 1'bx;
  endfunction

  always @(stawell_tb.dut.u_regs.lane_iso)
    reg_iso_log.push_back('{$realtime, stawell_tb.dut.u_regs.lane_iso});

  always @(stawell_tb.dut.u_regs.lane_reset)
    reg_reset_log.push_back('{$realtime, stawell_tb.dut.u_regs.lane_reset});

  always @(stawell_tb.dut.iso_en)
    iso_en_log.push_back('{$realtime, stawell_tb.dut.iso_en});

  always @(clamp_pass)
    pass_log.push_back('{$realtime, all_of(clamp_pass)});

  always @(stawell_tb.dut.pin_rst_n)
    pin_log.push_back('{$realtime, all_of(stawell_tb.dut.pin_rst_n)});

  always @(stawell_tb.dut.rst_n)
    sync_log.push_back('{$realtime, stawell_tb.dut.rst_n});

  always @(stawell_tb.dut.u_ahb.dsp_in_reset)
    flag_log.push_back('{$realtime, stawell_tb.dut.u_ahb.dsp_in_reset});

  always @(stawell_tb.dut.u_ahb.h_rst_n)
    hreset_log.push_back('{$realtime, stawell_tb.dut.u_ahb.h_rst_n});

  // First time in [from, latest] at which the record reaches the value, or -1
  function automatic realtime first_at(ref change_t log [$], input realtime from, input realtime latest,
                                       input logic value);
    foreach (log[i])
      if (log[i].at >= from && log[i].at <= latest && log[i].value === value)
        return log[i].at;
    return -1.0;
  endfunction

  // Value just before the given time, unknown before the first change
  function automatic logic value_before(ref change_t log [$], input realtime at);
    logic value;
    value = 1'bx;
    foreach (log[i])
      if (log[i].at < at)
        value = log[i].value;
    return value;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int measured = 0;
  int missing  = 0;

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void interval(string event_name, string step, realtime start, realtime at);
    realtime span;
    span = at - start;
    $display("INTERVAL %s %s %10.3f ns %7.2f hclk %7.2f dsp_clk", padded(event_name, 24), padded(step, 28),
             span, span / stawell_tb.hclk_period, span / stawell_tb.dsp_period);
    measured++;
  endfunction

  // An expected edge that never came is an error, never a blank
  function automatic void expect_edge(string event_name, string step, realtime start, realtime at);
    if (at < 0.0) begin
      $error("%s: %s never changed after %0.3f ns", event_name, step, start);
      missing++;
    end else begin
      interval(event_name, step, start, at);
    end
  endfunction

  function automatic string transition(logic [1:0] previous, logic [1:0] after);
    case ({previous, after})
      4'b00_01: return "isolation on";
      4'b01_11: return "reset on";
      4'b11_01: return "reset release";
      4'b01_00: return "isolation release";
      default:  return "other";
    endcase
  endfunction

  // ==========================================================================
  // POWER writes
  // ==========================================================================

  int          writes = 0;
  int          evaluated = 0;
  int          behind_status = 0;
  bit          in_data = 1'b0;
  int          current;
  realtime     address_at [int];
  realtime     done_at [int];
  logic [1:0]  previous [int];
  logic [1:0]  written [int];
  bit          okay [int];
  bit          isolation_acts [int];
  int          idle_cycles [int];
  bit          back_to_back [int];
  logic [15:0] behind [int];
  realtime     clamps_at [int];
  realtime     pins_at [int];

  wire power_address = stawell_tb.dut.u_ahb.access && stawell_tb.dut.ahb_hwrite &&
                       stawell_tb.dut.ahb_haddr == REG_POWER && stawell_tb.dut.u_ahb.h_rst_n &&
                       !stawell_tb.dut.u_ahb.pending && !stawell_tb.dut.u_ahb.error_first;

  // Any access that waits for the dsp_clk side
  wire crossing_address = stawell_tb.dut.u_ahb.access && stawell_tb.dut.u_ahb.h_rst_n &&
                          !stawell_tb.dut.u_ahb.pending && !stawell_tb.dut.u_ahb.error_first &&
                          !stawell_tb.dut.u_ahb.refused && !stawell_tb.dut.u_ahb.local_page;

  bit          crossing_data = 1'b0;
  logic [15:0] crossing_at_address;
  realtime     crossing_done_at = -1.0;
  logic [15:0] crossing_done_address;

  // Address phase and completion, both at the hclk edge that samples them
  always @(posedge stawell_tb.dut.hclk) begin
    if (crossing_data && stawell_tb.dut.ahb_hreadyout) begin
      crossing_done_at      = $realtime;
      crossing_done_address = crossing_at_address;
      crossing_data         = 1'b0;
    end
    if (in_data && stawell_tb.dut.ahb_hreadyout) begin
      done_at[current] = $realtime;
      okay[current]    = !stawell_tb.dut.ahb_hresp;
      written[current] = stawell_tb.dut.ahb_hwdata[1:0];
      in_data          = 1'b0;
    end
    if (power_address) begin
      current                 = writes++;
      address_at[current]     = $realtime;
      previous[current]       = {value_before(reg_reset_log, $realtime), value_before(reg_iso_log, $realtime)};
      isolation_acts[current] = !stawell_tb.dut.test_mode;
      idle_cycles[current]    = crossing_done_at < 0.0 ? -1
                              : int'(($realtime - crossing_done_at) / stawell_tb.hclk_period) - 1;
      back_to_back[current]   = crossing_done_at >= 0.0 && idle_cycles[current] <= 0;
      behind[current]         = crossing_done_address;
      in_data                 = 1'b1;
      fork
        automatic int number = current;
        measure_write(number);
      join_none
    end
    if (crossing_address) begin
      crossing_at_address = stawell_tb.dut.ahb_haddr;
      crossing_data       = 1'b1;
    end
  end

  task automatic measure_write(int number);
    realtime    latest;
    logic [1:0] after;
    string      name;

    for (int i = 0; i < AHB_LIMIT && !done_at.exists(number); i++) begin
      @(posedge stawell_tb.dut.hclk);
      #0.1;
    end
    if (!done_at.exists(number)) begin
      $error("POWER write %0d at %0.3f ns never completed", number, address_at[number]);
      missing++;
      evaluated++;
      return;
    end

    #(SETTLE_DSP * stawell_tb.dsp_period);
    latest = done_at[number] + SETTLE_DSP * stawell_tb.dsp_period;
    if (address_at.exists(number + 1) && address_at[number + 1] < latest)
      latest = address_at[number + 1];

    after = written[number];
    name  = $sformatf("write%0d_%02b%s", number, after, back_to_back[number] ? "_back_to_back" : "");
    $display("SEQUENCE write %0d: POWER 0b%02b to 0b%02b (%s), address phase at %0.3f ns, %s, %s", number,
             previous[number], after, transition(previous[number], after), address_at[number],
             okay[number] ? "OKAY" : "ERROR",
             back_to_back[number] ? $sformatf("directly behind an access to %04h", behind[number])
             : idle_cycles[number] < 0 ? "first access to the dsp_clk side"
             : $sformatf("%0d idle hclk cycles after an access to %04h", idle_cycles[number], behind[number]));
    interval(name, "ahb_done", address_at[number], done_at[number]);
    if (back_to_back[number] && behind[number] == REG_STATUS)
      behind_status++;

    // A refused write changes nothing
    if (okay[number]) begin
      if (after[0] !== previous[number][0]) begin
        expect_edge(name, "lane_iso_register", address_at[number],
                    first_at(reg_iso_log, address_at[number], latest, after[0]));
        if (isolation_acts[number]) begin
          expect_edge(name, "iso_en", address_at[number],
                      first_at(iso_en_log, address_at[number], latest, after[0]));
          clamps_at[number] = first_at(pass_log, address_at[number], latest, ~after[0]);
          expect_edge(name, "clamp_pass", address_at[number], clamps_at[number]);
        end
      end
      if (after[1] !== previous[number][1]) begin
        expect_edge(name, "lane_reset_register", address_at[number],
                    first_at(reg_reset_log, address_at[number], latest, after[1]));
        if (isolation_acts[number]) begin
          pins_at[number] = first_at(pin_log, address_at[number], latest, ~after[1]);
          expect_edge(name, "lane_rst_n_pins", address_at[number], pins_at[number]);
        end
      end
    end

    // Gaps at the lane pins between the two writes of each sequence
    if (number > 0 && transition(previous[number], after) == "reset on" &&
        clamps_at.exists(number - 1) && pins_at.exists(number) && clamps_at[number - 1] >= 0.0)
      interval(name, "clamps_on_to_lane_reset", clamps_at[number - 1], pins_at[number]);
    if (number > 0 && transition(previous[number], after) == "isolation release" &&
        pins_at.exists(number - 1) && clamps_at.exists(number) && pins_at[number - 1] >= 0.0)
      interval(name, "lane_release_to_clamps_off", pins_at[number - 1], clamps_at[number]);
    evaluated++;
  endtask

  // ==========================================================================
  // POWER writes behind a STATUS read
  // ==========================================================================

  // With +back_to_back the probe adds power-down and power-up sequences while
  // dispatch is held before the first batch, with the lane supply on. Each
  // POWER write is posted together with a STATUS read ahead of it, so that its
  // address phase directly follows the read, as in the power-down step.
  localparam int CHAINED_SEQUENCES = 8;
  localparam int CHAINED_WRITES    = 4 * CHAINED_SEQUENCES;

  bit chaining = 1'b0;
  int chained  = 0;

  task automatic status_then_power(logic [1:0] value);
    logic [31:0] status;
    logic [31:0] unused;
    int          read_ticket;
    int          write_ticket;
    int          response;

    if (stawell_tb.dut.busy !== 1'b0 || stawell_tb.dut.ctrl_hold !== 1'b1) begin
      $error("POWER write behind a STATUS read: a batch is running or dispatch is not held");
      missing++;
      return;
    end
    read_ticket  = stawell_tb.ahb_post(1'b0, REG_STATUS, '0, stawell_tb.RESP_OKAY);
    write_ticket = stawell_tb.ahb_post(1'b1, REG_POWER, {30'd0, value}, stawell_tb.RESP_OKAY);
    stawell_tb.ahb_wait(read_ticket, status, response);
    stawell_tb.ahb_wait(write_ticket, unused, response);
    if (status[0] !== 1'b0)
      $error("STATUS ahead of a POWER write reads %08h, with BUSY not 0", status);
    chained++;
  endtask

  initial begin
    chaining = $test$plusargs("back_to_back");
    if (chaining) begin
      while (!done_at.exists(1) || stawell_tb.dut.ctrl_hold !== 1'b1)
        @(posedge stawell_tb.dut.hclk);

      // Each sequence starts one hclk cycle later, for other clock phases
      for (int k = 0; k < CHAINED_SEQUENCES; k++) begin
        repeat (4 + k) @(posedge stawell_tb.dut.hclk);
        status_then_power(2'b01);
        status_then_power(2'b11);
        repeat (8) @(posedge stawell_tb.dut.hclk);
        status_then_power(2'b01);
        repeat (8) @(posedge stawell_tb.dut.hclk);
        status_then_power(2'b00);
      end
    end
  end

  // ==========================================================================
  // dsp_rst_n pulses
  // ==========================================================================

  int      resets = 0;
  int      resets_evaluated = 0;
  realtime assert_at [int];
  realtime release_at [int];

  always @(negedge stawell_tb.dut.dsp_rst_n) begin
    assert_at[resets] = $realtime;
    fork
      automatic int number = resets;
      measure_reset(number);
    join_none
    resets++;
  end

  task automatic measure_reset(int number);
    realtime    start;
    realtime    latest;
    string      name;
    logic [2:0] held;
    bit         flag_kept;

    name  = $sformatf("reset%0d_assert", number);
    start = assert_at[number];
    $display("SEQUENCE reset %0d: dsp_rst_n asserted at %0.3f ns, LANE_ISO %b, LANE_RESET %b, lane rst_n %b before",
             number, start, value_before(reg_iso_log, start), value_before(reg_reset_log, start),
             value_before(pin_log, start));
    @(posedge stawell_tb.dut.dsp_rst_n);
    release_at[number] = $realtime;
    latest = release_at[number];

    // An output already at its reset value has no edge to measure
    assert_edge(number, name, "lane_iso_register", reg_iso_log, start, latest, 1'b1);
    assert_edge(number, name, "lane_reset_register", reg_reset_log, start, latest, 1'b1);
    assert_edge(number, name, "iso_en", iso_en_log, start, latest, 1'b1);
    assert_edge(number, name, "lane_rst_n_pins", pin_log, start, latest, 1'b0);

    // The flag is itself held clear while the hclk side is in reset
    flag_kept = value_before(hreset_log, start) === 1'b1 && first_at(hreset_log, start, latest, 1'b0) < 0.0;
    if (flag_kept)
      expect_edge(name, "dsp_in_reset_set", start, first_at(flag_log, start, latest, 1'b1));
    else
      $display("SEQUENCE reset %0d: hresetn was asserted as well, so DSP_IN_RESET is not measured", number);

    // Release
    name  = $sformatf("reset%0d_release", number);
    start = release_at[number];
    #(RELEASE_HCLK * stawell_tb.hclk_period);
    latest = start + RELEASE_HCLK * stawell_tb.hclk_period;
    if (assert_at.exists(number + 1) && assert_at[number + 1] < latest)
      latest = assert_at[number + 1];
    expect_edge(name, "rst_n_synchronized", start, first_at(sync_log, start, latest, 1'b1));
    if (flag_kept)
      expect_edge(name, "dsp_in_reset_clear", start, first_at(flag_log, start, latest, 1'b0));
    held = {stawell_tb.dut.u_regs.lane_iso, stawell_tb.dut.u_regs.lane_reset, all_of(stawell_tb.dut.pin_rst_n)};
    if (first_at(reg_iso_log, start, latest, 1'b0) < 0.0 && first_at(reg_reset_log, start, latest, 1'b0) < 0.0 &&
        first_at(pin_log, start, latest, 1'b1) < 0.0)
      $display("SEQUENCE reset %0d: LANE_ISO %b, LANE_RESET %b and lane rst_n %b held through the release",
               number, held[2], held[1], held[0]);
    else
      $display("SEQUENCE reset %0d: lanes released within %0d hclk cycles of the reset release", number,
               RELEASE_HCLK);
    resets_evaluated++;
  endtask

  function automatic void assert_edge(int number, string event_name, string step, ref change_t log [$],
                                       input realtime start, input realtime latest, input logic value);
    if (value_before(log, start) === value)
      $display("SEQUENCE reset %0d: %s was already %b", number, step, value);
    else
      expect_edge(event_name, step, start, first_at(log, start, latest, value));
  endfunction

  // ==========================================================================
  // End of run
  // ==========================================================================

  final begin
    $display("SEQUENCE %0d POWER writes, %0d directly behind a STATUS read, %0d dsp_rst_n pulses, %0d intervals measured",
             writes, behind_status, resets, measured);
    if (writes == 0)
      $error("no POWER write was seen");
    if (evaluated < writes)
      $error("%0d POWER writes were not measured before the end of the run", writes - evaluated);
    if (resets == 0)
      $display("SEQUENCE no dsp_rst_n pulse in this run");
    else if (resets_evaluated < resets)
      $error("%0d dsp_rst_n pulses were not measured before the end of the run", resets - resets_evaluated);
    if (chaining && (chained < CHAINED_WRITES || behind_status < CHAINED_WRITES))
      $error("%0d of %0d POWER writes behind a STATUS read were made, and %0d were seen directly behind one",
             chained, CHAINED_WRITES, behind_status);
    if (missing > 0)
      $error("%0d intervals could not be measured", missing);
  end

endmodule
