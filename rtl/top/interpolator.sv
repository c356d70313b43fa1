// ============================================================================
// interpolator.sv : peak reduction, rate, timing and phase estimates
// ============================================================================

module interpolator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         batch_start,
  input  logic [3:0]   batch_mask,
  input  logic [31:0]  batch_ids,
  input  logic [3:0]   pk_valid,
  input  logic [3:0]   pk_last,
  input  logic [127:0] pk_data,
  input  logic         records_done,
  output logic         est_valid,
  output logic [63:0]  est_data,
  input  logic         est_ready,
  output logic         est_done
);

  import stawell_pkg::*;

  // ==========================================================================
  // Lane state
  // ==========================================================================

  logic [3:0]            mask;
  logic [3:0][7:0]       ids;
  logic [3:0][8:0]       lag;
  logic [3:0][31:0]      peak_a;
  logic [3:0][31:0]      mag_a;
  logic [3:0][31:0]      lower;
  logic [3:0][31:0]      upper;
  logic [3:0][1:0][32:0] metric;
  logic      [32:0]      metric_current;
  logic      [1:0]       lane;
  logic [3:0][1:0]       best_cand;
  logic [3:0][18:0]      best_timing;
  logic [3:0][15:0]      best_phase;

  logic        write_timing;
  logic        take_best;
  logic        write_metric;
  logic        write_phase;
  logic [18:0] timing_value;
  logic [15:0] angle;

  // ==========================================================================
  // Record capture
  // ==========================================================================

  logic [2:0] beat;
  logic [1:0] rec_cand;
  logic       rec_half;

  // The lanes run one command stream and send their records on the same
  // cycles, so lane 0's strobes and header time all four.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat     <= 3'd0;
      rec_cand <= 2'd0;
      rec_half <= 1'b0;
    end else if (pk_valid[0]) begin
      beat <= pk_last[0] ? 3'd0 : beat + 3'd1;
      if (beat == 3'd0) begin
        rec_cand <= pk_data[11:10];
        rec_half <= pk_data[9];
      end
    end
  end

  // Batch header
  logic batch_clk;

  clock_gate u_batch_gate (
    .clk     (clk),
    .enable  (batch_start),
    .scan_en (scan_en),
    .gclk    (batch_clk)
  );

  always_ff @(posedge batch_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= 4'd0;
      ids  <= '0;
    end else begin
      mask <= batch_mask;
      ids  <= batch_ids;
    end
  end

  // Record beats
  logic beat_lag;
  logic beat_peak;
  logic beat_lower;
  logic beat_mag;
  logic beat_upper;

  // Half B's peak sample and magnitude go into the neighbour registers,
  // which the timing division of half A has finished with by then.
  assign beat_lag   = (beat == 3'd0);
  assign beat_peak  = (beat == 3'd1) && !rec_half;
  assign beat_lower = rec_half ? (beat == 3'd1) : (beat == 3'd3);
  assign beat_mag   = (beat == 3'd2) && !rec_half;
  assign beat_upper = rec_half ? (beat == 3'd2) : (beat > 3'd3);

  // Per-lane registers
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic        record_beat;
    logic        lane_job;
    logic        lag_clk;
    logic        peak_clk;
    logic        lower_clk;
    logic        mag_clk;
    logic        upper_clk;
    logic        timing_clk;
    logic        best_clk;
    logic        phase_clk;
    logic [8:0]  lag_reg;
    logic [31:0] peak_reg;
    logic [31:0] lower_reg;
    logic [31:0] mag_reg;
    logic [31:0] upper_reg;
    logic [18:0] timing_reg;
    logic [1:0]  cand_reg;
    logic [18:0] best_timing_reg;
    logic [15:0] phase_reg;

    assign record_beat = pk_valid[0] && mask[k];
    assign lane_job    = (lane == 2'(k));

    clock_gate u_lag_gate (
      .clk     (clk),
      .enable  (record_beat && beat_lag),
      .scan_en (scan_en),
      .gclk    (lag_clk)
    );

    clock_gate u_peak_gate (
      .clk     (clk),
      .enable  (record_beat && beat_peak),
      .scan_en (scan_en),
      .gclk    (peak_clk)
    );

    clock_gate u_lower_gate (
      .clk     (clk),
      .enable  (record_beat && beat_lower),
      .scan_en (scan_en),
      .gclk    (lower_clk)
    );

    clock_gate u_mag_gate (
      .clk     (clk),
      .enable  (record_beat && beat_mag),
      .scan_en (scan_en),
      .gclk    (mag_clk)
    );

    clock_gate u_upper_gate (
      .clk     (clk),
      .enable  (record_beat && beat_upper),
      .scan_en (scan_en),
      .gclk    (upper_clk)
    );

    for (genvar c = 0; c < 2; c++) begin : g_metric
      logic        metric_clk;
      logic [32:0] metric_reg;

      clock_gate u_metric_gate (
        .clk     (clk),
        .enable  (write_metric && lane_job && (rec_cand[0] == 1'(c))),
        .scan_en (scan_en),
        .gclk    (metric_clk)
      );

      always_ff @(posedge metric_clk or negedge rst_n) begin
        if (!rst_n) begin
          metric_reg <= '0;
        end else begin
          metric_reg <= metric_current;
        end
      end

      assign metric[k][c] = metric_reg;
    end

    clock_gate u_timing_gate (
      .clk     (clk),
      .enable  (write_timing && lane_job),
      .scan_en (scan_en),
      .gclk    (timing_clk)
    );

    clock_gate u_best_gate (
      .clk     (clk),
      .enable  (take_best && lane_job),
      .scan_en (scan_en),
      .gclk    (best_clk)
    );

    clock_gate u_phase_gate (
      .clk     (clk),
      .enable  (write_phase && lane_job),
      .scan_en (scan_en),
      .gclk    (phase_clk)
    );

    always_ff @(posedge lag_clk or negedge rst_n) begin
      if (!rst_n) begin
        lag_reg <= '0;
      end else begin
        lag_reg <= pk_data[32*k +: 9];
      end
    end

    always_ff @(posedge peak_clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_reg <= '0;
      end else begin
        peak_reg <= pk_data[32*k +: 32];
      end
    end

    always_ff @(posedge lower_clk or negedge rst_n) begin
      if (!rst_n) begin
        lower_reg <= '0;
      end else begin
        lower_reg <= pk_data[32*k +: 32];
      end
    end

    always_ff @(posedge mag_clk or negedge rst_n) begin
      if (!rst_n) begin
        mag_reg <= '0;
      end else begin
        mag_reg <= pk_data[32*k +: 32];
      end
    end

    always_ff @(posedge upper_clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_reg <= '0;
      end else begin
        upper_reg <= pk_data[32*k +: 32];
      end
    end

    always_ff @(posedge timing_clk or negedge rst_n) begin
      if (!rst_n) begin
        timing_reg <= '0;
      end else begin
        timing_reg <= timing_value;
      end
    end

    // The best is taken only while this lane is the job's, so its own
    // timing register is the one that the job selects.
    always_ff @(posedge best_clk or negedge rst_n) begin
      if (!rst_n) begin
        cand_reg        <= '0;
        best_timing_reg <= '0;
      end else begin
        cand_reg        <= rec_cand;
        best_timing_reg <= timing_reg;
      end
    end

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_reg <= '0;
      end else begin
        phase_reg <= angle;
      end
    end

    assign lag[k]         = lag_reg;
    assign peak_a[k]      = peak_reg;
    assign lower[k]       = lower_reg;
    assign mag_a[k]       = mag_reg;
    assign upper[k]       = upper_reg;
    assign best_cand[k]   = cand_reg;
    assign best_timing[k] = best_timing_reg;
    assign best_phase[k]  = phase_reg;
  end

  // ==========================================================================
  // Job sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    S_IDLE,
    S_LANE,
    S_COMPARE,
    S_DIVIDE,
    S_MULTIPLY,
    S_ROTATE,
    S_PRESENT,
    S_NEXT
  } state_t;

  typedef enum logic [1:0] {
    JOB_TIMING,
    JOB_PHASE,
    JOB_ESTIMATE
  } job_t;

  state_t     state;
  job_t       job;
  logic       records_pending;
  logic       record_end;
  logic       better;
  logic [4:0] product_step;

  logic        divide_start;
  logic        divide_done;
  logic [9:0]  quotient;
  logic        rotate_start;
  logic        rotate_done;
  logic [10:0] offset;
  logic [10:0] rate;
  logic [32:0] metric_best;

  assign record_end = pk_valid[0] && pk_last[0];

  // The metric of the latest candidate is formed from its half A and half B
  // magnitudes whenever it is needed. Only candidates 0 and 1 are kept, since
  // candidate 2 is the last and its magnitudes stay until the next batch.
  logic current_clk;

  clock_gate u_current_gate (
    .clk     (clk),
    .enable  (state == S_LANE),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_current <= 33'd0;
    end else begin
      metric_current <= {1'b0, mag_a[lane]} + {1'b0, upper[lane]};
    end
  end

  // Before candidate 2 the best is 0 or 1
  assign metric_best = best_cand[lane][0] ? metric[lane][1] : metric[lane][0];

  // A candidate replaces the best only with a strictly greater metric
  assign better = (rec_cand == 2'd0) || (metric_current > metric_best);

  assign divide_start = ((state == S_LANE) && mask[lane] && (job == JOB_TIMING))
                        || ((state == S_COMPARE) && (job == JOB_ESTIMATE));
  assign rotate_start = (state == S_MULTIPLY) && (product_step == 5'd17);
  assign write_timing = (state == S_DIVIDE) && divide_done && (job == JOB_TIMING);
  assign write_metric = (state == S_COMPARE) && (job == JOB_PHASE) && !rec_cand[1];
  assign take_best    = (state == S_COMPARE) && (job == JOB_PHASE) && better;
  assign write_phase  = (state == S_ROTATE) && rotate_done;
  assign timing_value = {lag[lane], 10'd0} + {{8{offset[10]}}, offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= S_IDLE;
      job             <= JOB_TIMING;
      lane            <= 2'd0;
      records_pending <= 1'b0;
      product_step    <= 5'd0;
      est_valid       <= 1'b0;
      est_done        <= 1'b0;
    end else begin
      est_done <= 1'b0;
      if (records_done) begin
        records_pending <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          lane <= 2'd0;
          if (record_end) begin
            job   <= rec_half ? JOB_PHASE : JOB_TIMING;
            state <= S_LANE;
          end else if (records_pending) begin
            records_pending <= 1'b0;
            job             <= JOB_ESTIMATE;
            state           <= S_LANE;
          end
        end

        S_LANE: begin
          product_step <= 5'd0;
          if (!mask[lane]) begin
            state <= S_NEXT;
          end else begin
            case (job)
              JOB_TIMING: state <= S_DIVIDE;
              JOB_PHASE:  state <= S_COMPARE;
              default:    state <= (best_cand[lane] == 2'd1) ? S_COMPARE : S_PRESENT;
            endcase
          end
        end

        S_COMPARE: begin
          if (job == JOB_ESTIMATE) begin
            state <= S_DIVIDE;
          end else begin
            state <= better ? S_MULTIPLY : S_NEXT;
          end
        end

        S_DIVIDE: begin
          if (divide_done) begin
            state <= (job == JOB_TIMING) ? S_NEXT : S_PRESENT;
          end
        end

        S_MULTIPLY: begin
          product_step <= product_step + 5'd1;
          if (product_step == 5'd17) begin
            state <= S_ROTATE;
          end
        end

        S_ROTATE: begin
          if (rotate_done) begin
            state <= S_NEXT;
          end
        end

        S_PRESENT: begin
          if (!est_valid) begin
            est_valid <= 1'b1;
          end else if (est_ready) begin
            est_valid <= 1'b0;
            state     <= S_NEXT;
          end
        end

        default: begin
          lane <= lane + 2'd1;
          if (lane == 2'd3) begin
            state <= S_IDLE;
            if (job == JOB_ESTIMATE) begin
              est_done <= 1'b1;
            end
          end else begin
            state <= S_LANE;
          end
        end
      endcase
    end
  end

  // Peak level
  // Candidate 2's metric is the current one, which holds still from the
  // estimate's S_LANE state until the next.
  logic [32:0] metric_chosen;
  logic [5:0]  level;

  assign metric_chosen = best_cand[lane][1] ? metric_current : metric_best;

  peak_level u_level (
    .metric (metric_chosen),
    .level  (level)
  );

  // The word holds still while it is presented, since lane does
  assign rate     = (best_cand[lane] == 2'd1) ? offset : 11'd0;
  assign est_data = {ST_ESTIMATE, ids[lane], best_cand[lane], rate, best_timing[lane], best_phase[lane], level};

  // ==========================================================================
  // Parabolic offset
  // ==========================================================================

  logic [32:0] left;
  logic [32:0] centre;
  logic [32:0] right;
  logic        right_below;
  logic [33:0] magnitude;
  logic [33:0] denominator;
  logic        numerator_negative;
  logic        denominator_zero;

  // Timing takes half A's neighbours, rate the three candidate metrics
  always_comb begin
    if (job == JOB_TIMING) begin
      left   = {1'b0, lower[lane]};
      centre = {1'b0, mag_a[lane]};
      right  = {1'b0, upper[lane]};
    end else begin
      left   = metric[lane][0];
      centre = metric[lane][1];
      right  = metric_current;
    end
  end

  // The centre is the greatest of the three, so the denominator is never
  // negative and bounds the numerator.
  assign right_below = (right < left);
  assign magnitude   = right_below ? {1'b0, left - right} : {1'b0, right - left};
  assign denominator = {centre, 1'b0} - {1'b0, left} - {1'b0, right};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_negative <= 1'b0;
      denominator_zero   <= 1'b0;
    end else if (divide_start) begin
      numerator_negative <= right_below;
      denominator_zero   <= (denominator == 34'd0);
    end
  end

  divider #(
    .WIDTH         (34),
    .QUOTIENT_BITS (10)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (magnitude),
    .divisor  (denominator),
    .done     (divide_done),
    .quotient (quotient)
  );

  always_comb begin
    if (denominator_zero) begin
      offset = 11'd0;
    end else if (numerator_negative) begin
      offset = -{1'b0, quotient};
    end else begin
      offset = {1'b0, quotient};
    end
  end

  // ==========================================================================
  // Phase product
  // ==========================================================================

  // z = yB conj(yA) is built from radix-4 Booth digits of yAr and yAi, most
  // significant first: eight steps for the real part, then eight for the
  // imaginary part, whose second term is subtracted.

  logic        [2:0]  digit;
  logic        [2:0]  triple_one;
  logic        [2:0]  triple_two;
  logic signed [15:0] multiplicand_one;
  logic signed [15:0] multiplicand_two;
  logic signed [17:0] term_one;
  logic signed [17:0] term_two;
  logic signed [17:0] part_one;
  logic signed [17:0] part_two;
  logic               part_valid;
  logic               part_first;
  logic               part_imag;
  logic signed [32:0] z_re;
  logic signed [32:0] z_im;
  logic signed [32:0] z_sum;

  function automatic logic signed [17:0] booth_term(input logic [2:0] triple,
                                                    input logic signed [15:0] value,
                                                    input logic negate);
    logic signed [17:0] base;
    case (triple)
      3'b001, 3'b010, 3'b101, 3'b110: base = {{2{value[15]}}, value};
      3'b011, 3'b100:                 base = {value[15], value, 1'b0};
      default:                        base = 18'sd0;
    endcase
    return (triple[2] ^ negate) ? -base : base;
  endfunction

  assign digit            = 3'd7 - product_step[2:0];
  assign triple_one       = 3'({peak_a[lane][31:16], 1'b0} >> {digit, 1'b0});
  assign triple_two       = 3'({peak_a[lane][15:0], 1'b0} >> {digit, 1'b0});
  assign multiplicand_one = product_step[3] ? lower[lane][15:0] : lower[lane][31:16];
  assign multiplicand_two = product_step[3] ? lower[lane][31:16] : lower[lane][15:0];
  assign term_one         = booth_term(triple_one, multiplicand_one, 1'b0);
  assign term_two         = booth_term(triple_two, multiplicand_two, product_step[3]);

  // Terms are registered ahead of the accumulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_one   <= '0;
      part_two   <= '0;
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_imag  <= 1'b0;
    end else begin
      part_one   <= term_one;
      part_two   <= term_two;
      part_valid <= (state == S_MULTIPLY) && !product_step[4];
      part_first <= (product_step[2:0] == 3'd0);
      part_imag  <= product_step[3];
    end
  end

  assign z_sum = (part_first ? 33'sd0 : {(part_imag ? z_im[30:0] : z_re[30:0]), 2'b00})
                 + {{15{part_one[17]}}, part_one} + {{15{part_two[17]}}, part_two};

  logic re_clk;
  logic im_clk;

  clock_gate u_re_gate (
    .clk     (clk),
    .enable  (part_valid && !part_imag),
    .scan_en (scan_en),
    .gclk    (re_clk)
  );

  clock_gate u_im_gate (
    .clk     (clk),
    .enable  (part_valid && part_imag),
    .scan_en (scan_en),
    .gclk    (im_clk)
  );

  always_ff @(posedge re_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_re <= '0;
    end else begin
      z_re <= z_sum;
    end
  end

  always_ff @(posedge im_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_im <= '0;
    end else begin
      z_im <= z_sum;
    end
  end

  cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (rotate_start),
    .x_in  (z_re),
    .y_in  (z_im),
    .done  (rotate_done),
    .angle (angle)
  );

endmodule
