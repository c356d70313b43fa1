// ============================================================================
// peak_level_tb.sv : unit testbench of the peak level logic
// ============================================================================

module peak_level_tb;

  logic [32:0] metric;
  logic [5:0]  level;

  peak_level dut (
    .metric (metric),
    .level  (level)
  );

  logic [32:0] values [$];
  int          misses = 0;
  string       first_miss;

  // Reference level
  function automatic int expected_level(logic [32:0] value);
    int leading;
    int sum;
    if (value < 2)
      return 0;
    leading = $clog2(longint'(value) + 1) - 1;
    sum     = 2 * leading + int'(value[leading - 1]);
    return sum > 63 ? 63 : sum;
  endfunction

  task automatic miss(string text);
    if (misses == 0)
      first_miss = text;
    misses++;
    $display("miss: %s", text);
  endtask

  // Worked values of the formula, so that a wrong reference cannot pass
  task automatic check_reference();
    logic [32:0] worked_metric [8] = '{33'd0, 33'd1, 33'd2, 33'd3, 33'd6, 33'h7FFFFFFF, 33'hC0000000, 33'h100000000};
    int          worked_level  [8] = '{0, 0, 2, 3, 5, 61, 63, 63};
    foreach (worked_metric[i])
      if (expected_level(worked_metric[i]) != worked_level[i])
        miss($sformatf("reference gives %0d for metric %0d, the formula %0d", expected_level(worked_metric[i]),
                       worked_metric[i], worked_level[i]));
  endtask

  initial begin
    longint state;

    // Small values, powers of two and one below
    values = '{33'd0, 33'd1, 33'd2, 33'd3};
    for (int k = 0; k <= 32; k++) begin
      values.push_back(33'd1 << k);
      values.push_back((33'd1 << k) - 33'd1);
    end

    // Bit below the leading one set alone, and lower bits set alone
    for (int k = 1; k <= 32; k++) begin
      values.push_back((33'd1 << k) | (33'd1 << (k - 1)));
      values.push_back((33'd1 << k) | 33'd1);
    end

    // Saturation from 2^32 on
    values.push_back(33'h100000000);
    values.push_back(33'h100000001);
    values.push_back(33'h17FFFFFFF);
    values.push_back(33'h180000000);
    values.push_back(33'h1FFFFFFFE);
    values.push_back(33'h1FFFFFFFF);

    // Scattered values of every width, from a fixed generator
    state = 64'h2545F4914F6CDD1D;
    for (int i = 0; i < 200; i++) begin
      state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
      values.push_back(33'(state >> 31) >> (i % 34));
    end

    check_reference();
    foreach (values[i]) begin
      metric = values[i];
      #1;
      if ($isunknown(level) || int'(level) != expected_level(metric))
        miss($sformatf("metric %0d (%09h): level %0d, expected %0d", metric, metric, level, expected_level(metric)));
    end

    if (misses == 0) begin
      $display("LEVEL PASS %0d values", values.size());
      $finish;
    end else begin
      $display("LEVEL FAIL %0d of %0d values, the first: %s", misses, values.size(), first_miss);
      $fatal(1, "level logic differs from the formula");
    end
  end

endmodule
