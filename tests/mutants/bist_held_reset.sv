// ============================================================================
// bist_held_reset.sv : lane BIST under a held reset, for mutant proofs
// ============================================================================

// The lane's rst_n asserts at any time but is released only after at least
// 16 edges of dsp_clk, which the proof takes as 4 (see reset_hold).
module bist_held_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_start,
  input  logic        idle,
  output logic        busy,
  output logic        bist_done,
  output logic [2:0]  bist_fail,
  output logic [2:0]  memory_enable,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [31:0] bist_din,
  input  logic [31:0] held_data,
  input  logic [31:0] work0_data,
  input  logic [31:0] work1_data
);

  logic lane_rst_n;

  reset_hold u_hold (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (lane_rst_n)
  );

  lane_bist u_bist (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .bist_start    (bist_start),
    .idle          (idle),
    .busy          (busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .memory_enable (memory_enable),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .held_data     (held_data),
    .work0_data    (work0_data),
    .work1_data    (work1_data)
  );

endmodule
