// ============================================================================
// control_peak_harness.sv : invariants of the lane control and peak miter
// ============================================================================

// The build exposes every register with a reset, except cand, as a miter
// output, so the miter also compares them. The assertions below are proved
// with the comparison by induction. They list the reachable states of the
// last inverse stage, the only stage in which the peak tracker's clock runs,
// and the cycles from which the registers without a reset agree in both
// copies. Reset and comparison are as in proof_harness.sv.
module control_peak_harness (
  input logic clk,
  input logic rst_n_free
);

  logic [1:0] cycle = 2'd0;
  logic       rst_n;
  logic       differ;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign rst_n = rst_n_free && (cycle == 2'd2);

  // Datapath registers of both copies
  logic [1:0]  golden_cand;
  logic [31:0] golden_square_in;
  logic [30:0] golden_square_re;
  logic [30:0] golden_square_im;
  logic [31:0] golden_magnitude;
  logic [31:0] golden_maximum;
  logic [8:0]  golden_lag;
  logic [31:0] golden_peak_sample;
  logic [1:0]  mutant_cand;
  logic [31:0] mutant_square_in;
  logic [30:0] mutant_square_re;
  logic [30:0] mutant_square_im;
  logic [31:0] mutant_magnitude;
  logic [31:0] mutant_maximum;
  logic [8:0]  mutant_lag;
  logic [31:0] mutant_peak_sample;

  // Control registers, equal in both copies
  logic        busy;
  logic [1:0]  op;
  logic [3:0]  stage;
  logic [9:0]  count;
  logic        record;
  logic        input_valid;
  logic        square_valid;
  logic        magnitude_valid;
  logic [8:0]  position;
  logic [3:0]  step;
  logic        pk_valid;
  logic        pk_last;

  miter u_miter (
    .in_clk                          (clk),
    .in_rst_n                        (rst_n),
    .in_scan_en                      (1'b0),
    .trigger                         (differ),
    .\gold.u_control.cand            (golden_cand),
    .\gold.u_peak.square_in_q        (golden_square_in),
    .\gold.u_peak.square_re_q        (golden_square_re),
    .\gold.u_peak.square_im_q        (golden_square_im),
    .\gold.u_peak.magnitude_q        (golden_magnitude),
    .\gold.u_peak.maximum_q          (golden_maximum),
    .\gold.u_peak.lag_q              (golden_lag),
    .\gold.u_peak.peak_sample_q      (golden_peak_sample),
    .\gate.u_control.cand            (mutant_cand),
    .\gate.u_peak.square_in_q        (mutant_square_in),
    .\gate.u_peak.square_re_q        (mutant_square_re),
    .\gate.u_peak.square_im_q        (mutant_square_im),
    .\gate.u_peak.magnitude_q        (mutant_magnitude),
    .\gate.u_peak.maximum_q          (mutant_maximum),
    .\gate.u_peak.lag_q              (mutant_lag),
    .\gate.u_peak.peak_sample_q      (mutant_peak_sample),
    .\gold.u_control.busy            (busy),
    .\gold.u_control.op              (op),
    .\gold.u_control.stage           (stage),
    .\gold.u_control.count           (count),
    .\gold.u_control.record          (record),
    .\gold.u_peak.input_valid        (input_valid),
    .\gold.u_peak.square_valid       (square_valid),
    .\gold.u_peak.magnitude_valid    (magnitude_valid),
    .\gold.u_peak.position           (position),
    .\gold.u_peak.step               (step),
    .\gold.u_peak.pk_valid           (pk_valid),
    .\gold.u_peak.pk_last            (pk_last)
  );

  // The peak tracker's clock runs only in the last inverse stage
  logic       peak_stage;
  logic [8:0] pipeline;

  assign peak_stage = busy && (op == 2'd2) && (stage == 4'd8);
  assign pipeline   = {input_valid, square_valid, magnitude_valid, step, pk_valid, pk_last};

  always_comb begin
    if (cycle == 2'd2) begin
      assert (!differ);

      // Command decode of lane control
      assert (op != 2'd3);
      assert (stage <= 4'd8);

      // Peak tracker idle outside the last inverse stage
      if (!peak_stage) begin
        assert (!record);
        assert (pipeline == 9'd0);
        assert (position == 9'd0);
      end

      // Samples of the stage, count 5 to 516
      if (peak_stage && !record) begin
        assert (count <= 10'd516);
        assert (input_valid == (count >= 10'd6));
        assert (square_valid == (count >= 10'd7));
        assert (magnitude_valid == (count >= 10'd8));
        assert (position == ((count >= 10'd8) ? 9'(count - 10'd8) : 9'd0));
        assert (step == 4'd0);
        assert (!pk_valid);
        assert (!pk_last);
      end

      // Pipeline drain and record beats
      if (peak_stage && record) begin
        assert (count == 10'd0);
        case (pipeline)
          9'b111_0000_0_0: assert (position == 9'd509);
          9'b011_0000_0_0: assert (position == 9'd510);
          9'b001_0000_0_0: assert (position == 9'd511);
          9'b000_0001_0_0,
          9'b000_0010_0_0,
          9'b000_0011_0_0,
          9'b000_0100_0_0,
          9'b000_0101_1_0,
          9'b000_0110_1_0,
          9'b000_0111_1_0,
          9'b000_1000_1_0,
          9'b000_0000_1_1: assert (position == 9'd0);
          default:         assert (1'b0);
        endcase
      end

      // Datapath registers agree once loaded in the stage
      if (peak_stage && (record || count >= 10'd1)) begin
        assert (mutant_square_in == golden_square_in);
        assert (mutant_maximum == golden_maximum);
        assert (mutant_lag == golden_lag);
      end
      if (peak_stage && (record || count >= 10'd2)) begin
        assert (mutant_square_re == golden_square_re);
        assert (mutant_square_im == golden_square_im);
      end
      if (peak_stage && (record || count >= 10'd3)) begin
        assert (mutant_magnitude == golden_magnitude);
      end
      if (peak_stage && record && (step >= 4'd4 || pk_last)) begin
        assert (mutant_peak_sample == golden_peak_sample);
      end

      // Every start loads cand in both copies
      if (busy) begin
        assert (mutant_cand == golden_cand);
      end
    end
  end

endmodule
