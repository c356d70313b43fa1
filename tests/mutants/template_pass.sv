// ============================================================================
// template_pass.sv : sequencer, template broadcast and its readers, for proofs
// ============================================================================

// The sequencer drives the pass start and candidate as in the top, and the
// broadcast is read by a lane port (all four are alike) and by the template
// register access. Every other input is free, with one exception. A lane
// reports done for an inverse command only after its last stage, while it
// takes the template words in its first (lane control, inverse command), so
// lane_done stays low from the pass start until the broadcast has ended.
module template_pass
  import stawell_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             dsp_rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             dispatch,
  input  logic             phase,
  input  logic [3:0]       lane_done,
  input  logic             est_done,
  output logic             readout_start,
  output logic             cmd_start,
  output logic [2:0]       cmd_op,
  output logic [1:0]       cmd_cand,
  output logic             cmd_half,
  output logic             records_done,
  output logic             running,
  output logic [3:0]       step,
  output logic [3:0]       stage,
  output logic [17:0]      batch_cycles,

  input  logic [2:0][63:0] tpl_dout,
  input  logic [2:0]       bist_load,
  output logic [2:0][63:0] tpl_dout_q,
  output logic [2:0]       tpl_men,
  output logic             tpl_wen,
  output logic             tpl_ren,
  output logic [8:0]       tpl_addr,
  output logic [63:0]      tpl_din,
  output logic [63:0]      tpl_bm,

  input  logic             req_valid,
  input  logic             req_write,
  input  logic [15:0]      req_addr,
  input  logic [31:0]      req_wdata,
  output logic             rsp_valid,
  output logic             rsp_error,
  output logic [31:0]      rsp_rdata,
  output logic             irq_dsp,
  output logic             ctrl_hold,
  output logic             ctrl_tpl_load,
  output logic             lane_iso,
  output logic             lane_reset,
  output logic [23:0]      batch_latency,
  output logic             mbist_start,
  input  logic             busy,
  input  logic [3:0]       status_step,
  input  logic [3:0]       status_stage,
  input  logic [3:0]       stored_count,
  input  logic [5:0]       table_count,
  input  logic [2:0]       fifo_count,
  input  logic [2:0]       reserved_count,
  input  logic [17:0]      status_cycles,
  input  logic [25:0]      time_base,
  input  logic             event_dropped,
  input  logic             event_rejected,
  input  logic             event_lost,
  input  logic             event_missed,
  input  logic             mbist_done,
  input  logic             mbist_running,
  input  logic [18:0]      mbist_fail,

  input  logic             cap_valid,
  input  logic [31:0]      cap_data,
  input  logic             bist_start,
  output logic             done,
  output logic             peak_valid,
  output logic             peak_last,
  output logic [31:0]      peak_data,
  output logic             bist_done,
  output logic [2:0]       bist_fail,
  output logic             lane_rst_n,
  output logic             lane_ctl_start,
  output logic [2:0]       lane_ctl_op,
  output logic [1:0]       lane_ctl_cand,
  output logic             lane_ctl_half,
  output logic             lane_cap_valid,
  output logic [31:0]      lane_cap_data,
  output logic             lane_tpl_valid,
  output logic [31:0]      lane_tpl_data,
  output logic             lane_bist_start,
  input  logic             lane_ctl_done,
  input  logic             lane_pk_valid,
  input  logic             lane_pk_last,
  input  logic [31:0]      lane_pk_data,
  input  logic             lane_bist_done,
  input  logic [2:0]       lane_bist_fail,
  input  logic [3:0]       lane_scan_out,
  output logic [3:0]       scan_out
);

  logic        pass_start;
  logic        tpl_req;
  logic        tpl_write;
  logic [1:0]  tpl_sel;
  logic [8:0]  tpl_word;
  logic        tpl_half;
  logic [31:0] tpl_wdata;
  logic        tpl_ack;
  logic [31:0] tpl_rdata;
  logic        bcast_valid;
  logic [31:0] bcast_data;

  assign pass_start = cmd_start & (cmd_op == OP_INVERSE);

  // Lanes quiet during a pass
  logic       pass_lead;
  logic [3:0] seq_lane_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_lead <= 1'b0;
    end else if (pass_start) begin
      pass_lead <= 1'b1;
    end else if (bcast_valid) begin
      pass_lead <= 1'b0;
    end
  end

  assign seq_lane_done = (pass_start || pass_lead || bcast_valid) ? 4'b0000 : lane_done;

  batch_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .dispatch      (dispatch),
    .phase         (phase),
    .lane_done     (seq_lane_done),
    .est_done      (est_done),
    .readout_start (readout_start),
    .cmd_start     (cmd_start),
    .cmd_op        (cmd_op),
    .cmd_cand      (cmd_cand),
    .cmd_half      (cmd_half),
    .records_done  (records_done),
    .running       (running),
    .step          (step),
    .stage         (stage),
    .batch_cycles  (batch_cycles)
  );

  tpl_bcast u_bcast (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .pass_cand   (cmd_cand),
    .pass_half   (cmd_half),
    .tpl_req     (tpl_req),
    .tpl_write   (tpl_write),
    .tpl_sel     (tpl_sel),
    .tpl_word    (tpl_word),
    .tpl_half    (tpl_half),
    .tpl_wdata   (tpl_wdata),
    .tpl_ack     (tpl_ack),
    .tpl_rdata   (tpl_rdata),
    .tpl_dout    (tpl_dout),
    .bist_load   (bist_load),
    .tpl_dout_q  (tpl_dout_q),
    .tpl_men     (tpl_men),
    .tpl_wen     (tpl_wen),
    .tpl_ren     (tpl_ren),
    .tpl_addr    (tpl_addr),
    .tpl_din     (tpl_din),
    .tpl_bm      (tpl_bm),
    .bcast_valid (bcast_valid),
    .bcast_data  (bcast_data)
  );

  // Level floor of the register block's response, as at the top. The
  // harness has no FIFO, so the compare sees a plain estimate of level 0.
  logic       rsp_error_next;
  logic [5:0] rsp_rdata_next;
  logic       rsp_error_floor;
  logic [5:0] rsp_rdata_floor;
  logic [1:0] status_floor;

  level_floor u_floor (
    .clk                (clk),
    .rst_n              (rst_n),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata[5:0]),
    .rsp_error_next     (rsp_error_next),
    .rsp_rdata_next     (rsp_rdata_next),
    .rsp_error_floor    (rsp_error_floor),
    .rsp_rdata_floor    (rsp_rdata_floor),
    .write_status       (2'b00),
    .write_level        (6'd0),
    .write_status_floor (status_floor)
  );

  dsp_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_rdata      (rsp_rdata),
    .rsp_error_next  (rsp_error_next),
    .rsp_rdata_next  (rsp_rdata_next),
    .rsp_error_floor (rsp_error_floor),
    .rsp_rdata_floor (rsp_rdata_floor),
    .irq_dsp        (irq_dsp),
    .ctrl_hold      (ctrl_hold),
    .ctrl_tpl_load  (ctrl_tpl_load),
    .lane_iso       (lane_iso),
    .lane_reset     (lane_reset),
    .batch_latency  (batch_latency),
    .mbist_start    (mbist_start),
    .tpl_req        (tpl_req),
    .tpl_write      (tpl_write),
    .tpl_sel        (tpl_sel),
    .tpl_word       (tpl_word),
    .tpl_half       (tpl_half),
    .tpl_wdata      (tpl_wdata),
    .tpl_ack        (tpl_ack),
    .tpl_rdata      (tpl_rdata),
    .busy           (busy),
    .step           (status_step),
    .stage          (status_stage),
    .stored_count   (stored_count),
    .table_count    (table_count),
    .fifo_count     (fifo_count),
    .reserved_count (reserved_count),
    .batch_cycles   (status_cycles),
    .time_base      (time_base),
    .event_dropped  (event_dropped),
    .event_rejected (event_rejected),
    .event_lost     (event_lost),
    .event_missed   (event_missed),
    .mbist_done     (mbist_done),
    .mbist_running  (mbist_running),
    .mbist_fail     (mbist_fail)
  );

  lane_port u_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .dsp_rst_n       (dsp_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .lane_reset      (lane_reset),
    .iso_en          (lane_iso & ~test_mode),
    .cmd_start       (cmd_start),
    .cmd_op          (cmd_op),
    .cmd_cand        (cmd_cand),
    .cmd_half        (cmd_half),
    .cap_valid       (cap_valid),
    .cap_data        (cap_data),
    .tpl_valid       (bcast_valid),
    .tpl_data        (bcast_data),
    .bist_start      (bist_start),
    .done            (done),
    .peak_valid      (peak_valid),
    .peak_last       (peak_last),
    .peak_data       (peak_data),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .lane_rst_n      (lane_rst_n),
    .lane_ctl_start  (lane_ctl_start),
    .lane_ctl_op     (lane_ctl_op),
    .lane_ctl_cand   (lane_ctl_cand),
    .lane_ctl_half   (lane_ctl_half),
    .lane_cap_valid  (lane_cap_valid),
    .lane_cap_data   (lane_cap_data),
    .lane_tpl_valid  (lane_tpl_valid),
    .lane_tpl_data   (lane_tpl_data),
    .lane_bist_start (lane_bist_start),
    .lane_ctl_done   (lane_ctl_done),
    .lane_pk_valid   (lane_pk_valid),
    .lane_pk_last    (lane_pk_last),
    .lane_pk_data    (lane_pk_data),
    .lane_bist_done  (lane_bist_done),
    .lane_bist_fail  (lane_bist_fail),
    .lane_scan_out   (lane_scan_out),
    .scan_out        (scan_out)
  );

endmodule
