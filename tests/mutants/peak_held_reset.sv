// ============================================================================
// peak_held_reset.sv : peak tracker under a held reset, for mutant proofs
// ============================================================================

// Lane control decodes sample_valid from its busy flag, which the lane reset
// clears, so sample_valid is low while rst_n is low. Every other input is
// free.
module peak_held_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        clear,
  input  logic [31:0] sample,
  input  logic        sample_valid,
  input  logic [31:0] readback,
  input  logic [1:0]  cand,
  input  logic        half,
  output logic        readback_read,
  output logic [8:0]  readback_address,
  output logic        pk_valid,
  output logic        pk_last,
  output logic [31:0] pk_data
);

  logic lane_rst_n;

  reset_hold u_hold (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (lane_rst_n)
  );

  peak_tracker u_peak (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .clear            (clear),
    .sample           (sample),
    .sample_valid     (sample_valid && lane_rst_n),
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
