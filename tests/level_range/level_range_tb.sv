// ============================================================================
// level_range_tb.sv : peak levels of full-scale windows at the top
// ============================================================================

module level_range_tb;

  import stawell_pkg::*;
  import stawell_model_pkg::*;
  import stawell_stimulus_pkg::*;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================

  real         dsp_period  = 8.0;
  real         hclk_period = 20.0;
  real         limit_ms    = 4.0;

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
  logic [31:0] ahb_hwdata    = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [19:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", dsp_period));
    void'($value$plusargs("limit_ms=%f", limit_ms));
    forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
  end

  initial begin
    #3.3;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  initial begin
    #1.0;
    dsp_rst_n = 1'b0;
    hresetn   = 1'b0;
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
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int LOWEST_GOAL = 30;

  int            failures = 0;
  string         first_failure = "";
  random_source  choice;
  template_image image;
  point_block    windows [$];
  estimate_t     expected [int];
  int            received = 0;
  int            compared = 0;
  bit            level_seen [64];
  int            level_highest = -1;
  longint        metric_largest = 0;

  function automatic void fail(string text);
    if (failures == 0)
      first_failure = text;
    failures++;
    $display("mismatch: %s", text);
  endfunction

  // ==========================================================================
  // AHB-Lite master, one transfer at a time
  // ==========================================================================

  task automatic ahb_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'd2;
    ahb_hwrite <= write;
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    do
      @(posedge hclk);
    while (!ahb_hreadyout);
    read_data = ahb_hrdata;
    if (ahb_hresp)
      fail($sformatf("AHB %s of %04h ended with ERROR", write ? "write" : "read", address));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] read_back;
    ahb_access(1'b1, address, data, read_back);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, '0, data);
  endtask

  task automatic wait_register(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    for (int tries = 0; tries < 2000; tries++) begin
      reg_read(address, data);
      if ((data & mask) == value)
        return;
    end
    fail({"timed out waiting for ", what});
  endtask

  // ==========================================================================
  // Full-scale stimulus
  // ==========================================================================

  // Corner-valued chirps have a nearly flat spectrum, so every bin adds to the
  // peak. Rates 1, 3 and 5 keep the three candidates apart.
  function automatic point_block chirp(int rate, real scale);
    point_block block;
    real        angle;
    block = new();
    for (int n = 0; n < N_POINTS; n++) begin
      angle = PI * real'(rate) * real'(n * n) / real'(N_POINTS);
      block.re[n] = sat16(longint'($floor(($cos(angle) >= 0.0 ? 32767.0 : -32768.0) * scale + 0.5)));
      block.im[n] = sat16(longint'($floor(($sin(angle) >= 0.0 ? 32767.0 : -32768.0) * scale + 0.5)));
    end
    return block;
  endfunction

  // Each bin of the template points along the held spectrum, with its larger
  // part at full scale.
  function automatic point_block matched_template(point_block window);
    point_block held;
    point_block result;
    int         largest;
    held   = estimator::forward(window);
    result = new();
    for (int k = 0; k < N_POINTS; k++) begin
      largest = held.re[k] < 0 ? -held.re[k] : held.re[k];
      largest = held.im[k] > largest ? held.im[k] : largest;
      largest = -held.im[k] > largest ? -held.im[k] : largest;
      largest = largest > 0 ? largest : 1;
      result.re[k] = sat16(longint'($floor(32767.0 * real'(held.re[k]) / real'(largest) + 0.5)));
      result.im[k] = sat16(longint'($floor(32767.0 * real'(held.im[k]) / real'(largest) + 0.5)));
    end
    return result;
  endfunction

  function automatic int model_level(point_block window);
    estimate_t result;
    result = estimator::estimate(window, image, 0);
    return int'(result.word[5:0]);
  endfunction

  // Each candidate's chirp at full scale, then one window for each level
  // from LOWEST_GOAL up, scaled by bisection on the model to reach it
  function automatic void build_stimulus();
    int  rates [3] = '{1, 3, 5};
    int  top;
    int  rate;
    real low;
    real high;
    real middle;
    image = new();
    for (int c = 0; c < 3; c++)
      for (int h = 0; h < 2; h++)
        image.set_half(c, h, matched_template(chirp(rates[c], 1.0)));
    top = 63;
    for (int c = 0; c < 3; c++) begin
      windows.push_back(chirp(rates[c], 1.0));
      top = model_level(windows[c]) < top ? model_level(windows[c]) : top;
    end
    for (int level = LOWEST_GOAL; level < top; level++) begin
      rate = rates[level % 3];
      low  = 0.0;
      high = 1.0;
      for (int step = 0; step < 24; step++) begin
        middle = (low + high) / 2.0;
        if (model_level(chirp(rate, middle)) >= level)
          high = middle;
        else
          low = middle;
      end
      windows.push_back(chirp(rate, high));
    end
  endfunction

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  task automatic stream_beat(logic [31:0] data, bit user, bit last, logic [7:0] id);
    s_axis_tdata  <= data;
    s_axis_tuser  <= user;
    s_axis_tlast  <= last;
    s_axis_tid    <= id;
    s_axis_tvalid <= 1'b1;
    do
      @(posedge dsp_clk);
    while (!s_axis_tready);
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic send_burst(int id, point_block window, int deadline);
    stream_beat({8'(id), 24'(deadline)}, 1'b1, 1'b1, 8'd0);
    for (int n = 0; n < N_POINTS; n++)
      stream_beat(window.word(n), 1'b0, n == N_POINTS - 1, 8'(id));
  endtask

  // ==========================================================================
  // Estimates against the model
  // ==========================================================================

  always @(posedge dsp_clk) begin
    m_est_ready <= choice != null && choice.below(4) != 0;
    if (m_est_valid && m_est_ready) begin
      received++;
      check_estimate(m_est_data);
    end
  end

  function automatic void check_estimate(logic [63:0] word);
    int        id;
    int        level;
    estimate_t reference;
    id = int'(word[61:54]);
    if (word[63:62] != ST_ESTIMATE || !expected.exists(id)) begin
      fail($sformatf("unexpected result %s", describe_word(word)));
      return;
    end
    reference = expected[id];
    expected.delete(id);
    if (word !== reference.word) begin
      fail($sformatf("id %0d: expected %s, got %s", id, describe_word(reference.word), describe_word(word)));
      return;
    end
    compared++;
    level = int'(word[5:0]);
    level_seen[level] = 1'b1;
    level_highest = level > level_highest ? level : level_highest;
    if (reference.metric[reference.candidate] > metric_largest)
      metric_largest = reference.metric[reference.candidate];
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    int missing;
    if (compared != windows.size())
      fail($sformatf("%0d of %0d estimates compared", compared, windows.size()));
    missing = 0;
    for (int level = LOWEST_GOAL; level <= level_highest; level++)
      missing += int'(!level_seen[level]);
    if (level_highest < LOWEST_GOAL || missing > 0)
      fail($sformatf("levels %0d to %0d not all seen, %0d missing", LOWEST_GOAL, level_highest, missing));
    if (failures == 0)
      $display("LEVEL RANGE PASS: %0d estimates, levels %0d to %0d all seen, highest level %0d, largest metric %0d",
               compared, LOWEST_GOAL, level_highest, level_highest, metric_largest);
    else begin
      $display("LEVEL RANGE FAIL: %0d errors, the first: %s", failures, first_failure);
      $error("level range bench failed");
    end
    $finish;
  endtask

  initial begin
    logic [31:0] read_back;
    choice = new(11);
    build_stimulus();
    for (int i = 0; i < windows.size(); i++)
      expected[i + 1] = estimator::estimate(windows[i], image, i + 1);

    fork
      begin
        #(limit_ms * 1.0e6);
        fail($sformatf("watchdog: the run did not end within %0.1f ms", limit_ms));
        finish_run();
      end
    join_none

    // Resets
    #(10.0 * hclk_period);
    @(posedge dsp_clk);
    dsp_rst_n <= 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    wait_register(REG_HSTATUS, 32'h1, 32'h0, "DSP_IN_RESET to clear");

    // Templates over AHB, dispatch held
    reg_write(REG_CTRL, 32'h3);
    wait_register(REG_STATUS, 32'h2, 32'h2, "TPL_READY");
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < N_POINTS; k++)
        for (int h = 0; h < 2; h++)
          reg_write(TEMPLATE_BASE + 16'(c * 16'h1000 + k * 8 + h * 4), image.word[c][k][h * 32 +: 32]);
    reg_read(TEMPLATE_BASE + 16'h1008, read_back);
    if (read_back !== image.word[1][1][31:0])
      fail($sformatf("template read-back %08h, written %08h", read_back, image.word[1][1][31:0]));
    reg_write(REG_CTRL, 32'h1);

    // Lane power-up, then dispatch released
    reg_write(REG_POWER, 32'h1);
    repeat (8) @(posedge hclk);
    reg_write(REG_POWER, 32'h0);
    reg_write(REG_CTRL, 32'h0);

    // Deadlines far beyond the run, rising with the window number
    for (int i = 0; i < windows.size(); i++)
      send_burst(i + 1, windows[i], 1500000 + 20000 * i);

    wait (received >= windows.size());
    repeat (400) @(posedge dsp_clk);
    finish_run();
  end

endmodule
