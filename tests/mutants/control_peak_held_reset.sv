// ============================================================================
// control_peak_held_reset.sv : lane control and peak tracker, for mutant proofs
// ============================================================================

// The pair is wired as in the lane. Candidate, half, sample valid and the
// peak controls stay inside, and the SRAM read-back, the butterfly result
// and the BIST busy flag are free inputs.
module control_peak_held_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctl_start,
  input  logic [2:0]  ctl_op,
  input  logic [1:0]  ctl_cand,
  input  logic        ctl_half,
  output logic        ctl_done,
  input  logic        cap_valid,
  input  logic        bist_busy,
  output logic        idle,
  output logic        load_select,
  output logic        multiply_stage,
  output logic        read_work1,
  output logic        transform_enable,
  output logic        even,
  output logic        inverse,
  output logic [7:0]  twiddle_index,
  output logic        multiply_enable,
  output logic        held_read,
  output logic        held_write,
  output logic [8:0]  held_address,
  output logic        work0_read,
  output logic        work0_write,
  output logic [8:0]  work0_address,
  output logic        work1_read,
  output logic        work1_write,
  output logic [8:0]  work1_address,
  input  logic [31:0] sample,
  input  logic [31:0] readback,
  output logic        pk_valid,
  output logic        pk_last,
  output logic [31:0] pk_data
);

  logic       lane_rst_n;
  logic [1:0] cand;
  logic       half;
  logic       peak_enable;
  logic       peak_clear;
  logic       sample_valid;
  logic       readback_read;
  logic [8:0] readback_address;

  reset_hold u_hold (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (lane_rst_n)
  );

  lane_control u_control (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .ctl_start        (ctl_start),
    .ctl_op           (ctl_op),
    .ctl_cand         (ctl_cand),
    .ctl_half         (ctl_half),
    .ctl_done         (ctl_done),
    .cap_valid        (cap_valid),
    .bist_busy        (bist_busy),
    .pk_last          (pk_last),
    .readback_read    (readback_read),
    .readback_address (readback_address),
    .idle             (idle),
    .cand             (cand),
    .half             (half),
    .load_select      (load_select),
    .multiply_stage   (multiply_stage),
    .read_work1       (read_work1),
    .transform_enable (transform_enable),
    .even             (even),
    .inverse          (inverse),
    .twiddle_index    (twiddle_index),
    .multiply_enable  (multiply_enable),
    .peak_enable      (peak_enable),
    .peak_clear       (peak_clear),
    .sample_valid     (sample_valid),
    .held_read        (held_read),
    .held_write       (held_write),
    .held_address     (held_address),
    .work0_read       (work0_read),
    .work0_write      (work0_write),
    .work0_address    (work0_address),
    .work1_read       (work1_read),
    .work1_write      (work1_write),
    .work1_address    (work1_address)
  );

  peak_tracker u_peak (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .enable           (peak_enable),
    .clear            (peak_clear),
    .sample           (sample),
    .sample_valid     (sample_valid),
    .readback         (readback),
    .cand             (cand),
    .half             (half),
    .readback_read    (readback_read),
    .readback_address (readback_address),
    .pk_valid         (pk_valid),
    .pk_last          (pk_last),
    .pk_data          (pk_data)
  );

endmodule
