// ============================================================================
// level_sources_stable.sv : level sources held before each estimate write
// ============================================================================

// The paths from these registers to the FIFO's status and level bits are
// timed as two-cycle paths, so no register may change at the edge before an
// estimate write (est_valid and est_ready high). The build exposes the
// registers as outputs of the interpolator. Reset is as in
// proof_harness.sv, scan_en stays low and every other input is free.
module level_sources_stable (
  input logic         clk,
  input logic         rst_n_free,
  input logic         batch_start,
  input logic [3:0]   batch_mask,
  input logic [31:0]  batch_ids,
  input logic [3:0]   pk_valid,
  input logic [3:0]   pk_last,
  input logic [127:0] pk_data,
  input logic         records_done,
  input logic         est_ready
);

  logic [1:0] cycle = 2'd0;
  logic       rst_n;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign rst_n = rst_n_free && (cycle == 2'd2);

  // Interpolator and its level sources
  logic                  est_valid;
  logic [63:0]           est_data;
  logic                  est_done;
  logic [1:0]            lane;
  logic [32:0]           metric_current;
  logic [3:0][1:0]       cand;
  logic [3:0][1:0][32:0] metric;

  interpolator u_interp (
    .clk                                (clk),
    .rst_n                              (rst_n),
    .scan_en                            (1'b0),
    .batch_start                        (batch_start),
    .batch_mask                         (batch_mask),
    .batch_ids                          (batch_ids),
    .pk_valid                           (pk_valid),
    .pk_last                            (pk_last),
    .pk_data                            (pk_data),
    .records_done                       (records_done),
    .est_valid                          (est_valid),
    .est_data                           (est_data),
    .est_ready                          (est_ready),
    .est_done                           (est_done),
    .lane                               (lane),
    .metric_current                     (metric_current),
    .\g_lane[0].cand_reg                (cand[0]),
    .\g_lane[1].cand_reg                (cand[1]),
    .\g_lane[2].cand_reg                (cand[2]),
    .\g_lane[3].cand_reg                (cand[3]),
    .\g_lane[0].g_metric[0].metric_reg  (metric[0][0]),
    .\g_lane[0].g_metric[1].metric_reg  (metric[0][1]),
    .\g_lane[1].g_metric[0].metric_reg  (metric[1][0]),
    .\g_lane[1].g_metric[1].metric_reg  (metric[1][1]),
    .\g_lane[2].g_metric[0].metric_reg  (metric[2][0]),
    .\g_lane[2].g_metric[1].metric_reg  (metric[2][1]),
    .\g_lane[3].g_metric[0].metric_reg  (metric[3][0]),
    .\g_lane[3].g_metric[1].metric_reg  (metric[3][1])
  );

  // Values of the previous cycle
  logic [1:0]            lane_last;
  logic [32:0]           metric_current_last;
  logic [3:0][1:0]       cand_last;
  logic [3:0][1:0][32:0] metric_last;

  always_ff @(posedge clk) begin
    lane_last           <= lane;
    metric_current_last <= metric_current;
    cand_last           <= cand;
    metric_last         <= metric;
  end

  // Sources unchanged at the edge before the write
  always_comb begin
    if ((cycle == 2'd2) && est_valid && est_ready) begin
      assert (lane == lane_last);
      assert (metric_current == metric_current_last);
      for (int k = 0; k < 4; k++) begin
        assert (cand[k] == cand_last[k]);
        for (int c = 0; c < 2; c++) begin
          assert (metric[k][c] == metric_last[k][c]);
        end
      end
    end
  end

endmodule
