// ============================================================================
// pick_readout.sv : dispatcher and read-out together, for mutant proofs
// ============================================================================

// The read-out is the only reader of pick_slots, so the pair hides what the
// dispatcher alone shows at that port. Every other input stays free.
module pick_readout
  import stawell_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start_ok,

  input  logic [3:0]            scan_index,
  input  logic                  scan_eligible,
  input  logic [25:0]           scan_deadline,
  input  logic [7:0]            scan_id,
  input  logic [2:0]            scan_slot,

  output logic                  deciding,
  output logic                  dispatch,
  output logic [DESC_DEPTH-1:0] dispatch_clear,
  output logic [2:0]            pick_count,
  output logic [3:0]            pick_mask,
  output logic [31:0]           pick_ids,

  input  logic                  readout_start,
  input  logic                  phase,
  input  logic [3:0][63:0]      cap_dout,
  input  logic [3:0]            bist_load,
  output logic [3:0][63:0]      cap_dout_q,
  output logic                  read_active,
  output logic [7:0]            read_slots,
  output logic [7:0]            read_word,
  output logic [7:0]            slot_release,
  output logic                  sample_valid,
  output logic [3:0][31:0]      sample_data
);

  logic [11:0] pick_slots;

  dispatcher u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_ok       (start_ok),
    .scan_index     (scan_index),
    .scan_eligible  (scan_eligible),
    .scan_deadline  (scan_deadline),
    .scan_id        (scan_id),
    .scan_slot      (scan_slot),
    .deciding       (deciding),
    .dispatch       (dispatch),
    .dispatch_clear (dispatch_clear),
    .pick_count     (pick_count),
    .pick_mask      (pick_mask),
    .pick_ids       (pick_ids),
    .pick_slots     (pick_slots)
  );

  readout u_readout (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .dispatch     (dispatch),
    .pick_mask    (pick_mask),
    .pick_slots   (pick_slots),
    .start        (readout_start),
    .phase        (phase),
    .cap_dout     (cap_dout),
    .bist_load    (bist_load),
    .cap_dout_q   (cap_dout_q),
    .read_active  (read_active),
    .read_slots   (read_slots),
    .read_word    (read_word),
    .slot_release (slot_release),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

endmodule
