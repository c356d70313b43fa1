// ============================================================================
// stawell.sv : top level, capture, scheduling, templates and results
// ============================================================================

module stawell (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  input  logic [7:0]  s_axis_tid,
  output logic [63:0] m_est_data,
  output logic        m_est_valid,
  input  logic        m_est_ready,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  import stawell_pkg::*;

  // ==========================================================================
  // Reset and time base
  // ==========================================================================

  logic        rst_n;
  logic [25:0] time_now;

  reset_sync u_reset_sync (
    .clk       (dsp_clk),
    .rst_n_in  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  time_base u_time (
    .clk      (dsp_clk),
    .rst_n    (rst_n),
    .time_now (time_now)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        rsp_error_next;
  logic [5:0]  rsp_rdata_next;
  logic        rsp_error_floor;
  logic [5:0]  rsp_rdata_floor;
  logic        irq_dsp;
  logic        ctrl_hold;
  logic        ctrl_tpl_load;
  logic        lane_iso;
  logic        lane_reset;
  logic [23:0] batch_latency;
  logic        mbist_start;
  logic        tpl_req;
  logic        tpl_write;
  logic [1:0]  tpl_sel;
  logic [8:0]  tpl_word;
  logic        tpl_half;
  logic [31:0] tpl_wdata;
  logic        tpl_ack;
  logic [31:0] tpl_rdata;
  logic        busy;
  logic [3:0]  step;
  logic [3:0]  stage;
  logic [3:0]  stored_count;
  logic [5:0]  table_count;
  logic [2:0]  fifo_count;
  logic [2:0]  reserved_count;
  logic [17:0] batch_cycles;
  logic        event_dropped;
  logic        event_rejected;
  logic        event_lost;
  logic        event_missed;
  logic        mbist_done;
  logic        mbist_running;
  logic [18:0] mbist_fail;

  ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_rst_n),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_error     (rsp_error),
    .rsp_rdata     (rsp_rdata),
    .irq_dsp       (irq_dsp)
  );

  dsp_regs u_regs (
    .clk             (dsp_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_error       (rsp_error),
    .rsp_rdata       (rsp_rdata),
    .rsp_error_next  (rsp_error_next),
    .rsp_rdata_next  (rsp_rdata_next),
    .rsp_error_floor (rsp_error_floor),
    .rsp_rdata_floor (rsp_rdata_floor),
    .irq_dsp         (irq_dsp),
    .ctrl_hold       (ctrl_hold),
    .ctrl_tpl_load   (ctrl_tpl_load),
    .lane_iso        (lane_iso),
    .lane_reset      (lane_reset),
    .batch_latency   (batch_latency),
    .mbist_start     (mbist_start),
    .tpl_req         (tpl_req),
    .tpl_write       (tpl_write),
    .tpl_sel         (tpl_sel),
    .tpl_word        (tpl_word),
    .tpl_half        (tpl_half),
    .tpl_wdata       (tpl_wdata),
    .tpl_ack         (tpl_ack),
    .tpl_rdata       (tpl_rdata),
    .busy            (busy),
    .step            (step),
    .stage           (stage),
    .stored_count    (stored_count),
    .table_count     (table_count),
    .fifo_count      (fifo_count),
    .reserved_count  (reserved_count),
    .batch_cycles    (batch_cycles),
    .time_base       (time_now),
    .event_dropped   (event_dropped),
    .event_rejected  (event_rejected),
    .event_lost      (event_lost),
    .event_missed    (event_missed),
    .mbist_done      (mbist_done),
    .mbist_running   (mbist_running),
    .mbist_fail      (mbist_fail)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  localparam int IW = $clog2(DESC_DEPTH);

  logic             ann_valid;
  logic [25:0]      ann_deadline;
  logic             bind_valid;
  logic [2:0]       bind_slot;
  logic [7:0]       beat_key;
  logic             bind_hit;
  logic             reject;
  logic             fill_done;
  logic [7:0]       table_release;
  logic [7:0]       readout_release;
  logic             phase;
  logic             read_active;
  logic [7:0]       read_slots;
  logic [7:0]       read_word;
  logic [3:0]       cap_men;
  logic [3:0]       cap_wen;
  logic [3:0]       cap_ren;
  logic [3:0][8:0]  cap_addr;
  logic [63:0]      cap_din;
  logic [3:0][63:0] cap_dout;
  logic [3:0][63:0] cap_dout_q;

  capture u_capture (
    .clk           (dsp_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .time_now      (time_now),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tid    (s_axis_tid),
    .ann_valid     (ann_valid),
    .ann_deadline  (ann_deadline),
    .bind_valid    (bind_valid),
    .bind_slot     (bind_slot),
    .beat_key      (beat_key),
    .bind_hit      (bind_hit),
    .fill_done     (fill_done),
    .slot_release  (table_release | readout_release),
    .phase         (phase),
    .read_active   (read_active),
    .read_slots    (read_slots),
    .read_word     (read_word),
    .cap_men       (cap_men),
    .cap_wen       (cap_wen),
    .cap_ren       (cap_ren),
    .cap_addr      (cap_addr),
    .cap_din       (cap_din)
  );

  assign event_dropped  = bind_valid & ~bind_hit;
  assign event_rejected = reject;

  // ==========================================================================
  // Descriptor table and dispatch
  // ==========================================================================

  logic                  missed_allowed;
  logic                  retire;
  logic [7:0]            retire_id;
  logic [IW-1:0]         scan_index;
  logic                  scan_eligible;
  logic [25:0]           scan_deadline;
  logic [7:0]            scan_id;
  logic [2:0]            scan_slot;
  logic [DESC_DEPTH-1:0] dispatch_clear;
  logic                  ready_any;
  logic                  report_due;
  logic                  start_ok;
  logic                  reports_held;
  logic                  deciding;
  logic                  dispatch;
  logic [2:0]            pick_count;
  logic [3:0]            pick_mask;
  logic [31:0]           pick_ids;
  logic [11:0]           pick_slots;
  logic                  seq_running;
  logic [3:0]            seq_step;

  desc_table u_table (
    .clk            (dsp_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .time_now       (time_now),
    .batch_latency  (batch_latency),
    .ann_valid      (ann_valid),
    .ann_deadline   (ann_deadline),
    .bind_valid     (bind_valid),
    .bind_slot      (bind_slot),
    .beat_key       (beat_key),
    .bind_hit       (bind_hit),
    .reject         (reject),
    .fill_done      (fill_done),
    .retire_allowed (missed_allowed & ~reports_held),
    .retire         (retire),
    .retire_id      (retire_id),
    .retire_release (table_release),
    .scan_index     (scan_index),
    .scan_eligible  (scan_eligible),
    .scan_deadline  (scan_deadline),
    .scan_id        (scan_id),
    .scan_slot      (scan_slot),
    .dispatch_clear (dispatch_clear),
    .ready_any      (ready_any),
    .report_due     (report_due),
    .stored_count   (stored_count),
    .table_count    (table_count)
  );

  assign event_missed = retire;

  assign busy     = deciding | seq_running;
  assign start_ok = ~busy & (fifo_count == '0) & (reserved_count == '0)
                  & ~ctrl_hold & ~ctrl_tpl_load & ~lane_iso & ~lane_reset
                  & ~test_mode & ~mbist_running & ready_any & ~report_due;

  // Reports wait from the cycle a decision may start, not only once it has
  // started, or one could take the place that the batch will reserve.
  assign reports_held = deciding | start_ok;

  dispatcher u_dispatch (
    .clk            (dsp_clk),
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

  // ==========================================================================
  // Batch sequencer, read-out and template broadcast
  // ==========================================================================

  logic             readout_start;
  logic             cmd_start;
  logic [2:0]       cmd_op;
  logic [1:0]       cmd_cand;
  logic             cmd_half;
  logic             records_done;
  logic             est_done;
  logic [3:0]       lane_done;
  logic             sample_valid;
  logic [3:0][31:0] sample_data;
  logic [2:0]       tpl_men;
  logic             tpl_wen;
  logic             tpl_ren;
  logic [8:0]       tpl_addr;
  logic [63:0]      tpl_din;
  logic [63:0]      tpl_bm;
  logic [2:0][63:0] tpl_dout;
  logic [2:0][63:0] tpl_dout_q;
  logic [6:0]       bist_load;
  logic             bcast_valid;
  logic [31:0]      bcast_data;

  batch_seq u_seq (
    .clk           (dsp_clk),
    .rst_n         (rst_n),
    .dispatch      (dispatch),
    .phase         (phase),
    .lane_done     (lane_done),
    .est_done      (est_done),
    .readout_start (readout_start),
    .cmd_start     (cmd_start),
    .cmd_op        (cmd_op),
    .cmd_cand      (cmd_cand),
    .cmd_half      (cmd_half),
    .records_done  (records_done),
    .running       (seq_running),
    .step          (seq_step),
    .stage         (stage),
    .batch_cycles  (batch_cycles)
  );

  assign step = deciding ? STEP_SELECT : seq_step;

  readout u_readout (
    .clk          (dsp_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .dispatch     (dispatch),
    .pick_mask    (pick_mask),
    .pick_slots   (pick_slots),
    .start        (readout_start),
    .phase        (phase),
    .cap_dout     (cap_dout),
    .bist_load    (bist_load[3:0]),
    .cap_dout_q   (cap_dout_q),
    .read_active  (read_active),
    .read_slots   (read_slots),
    .read_word    (read_word),
    .slot_release (readout_release),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  tpl_bcast u_bcast (
    .clk         (dsp_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pass_start  (cmd_start & (cmd_op == OP_INVERSE)),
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
    .bist_load   (bist_load[6:4]),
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

  // ==========================================================================
  // Interpolator and estimate FIFO
  // ==========================================================================

  logic [3:0]   peak_valid;
  logic [3:0]   peak_last;
  logic [127:0] peak_data;
  logic         est_valid;
  logic [63:0]  est_data;
  logic         est_ready;
  logic [1:0]   write_status;
  logic [5:0]   write_level;
  logic [1:0]   write_status_floor;

  interpolator u_interp (
    .clk          (dsp_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .batch_start  (dispatch),
    .batch_mask   (pick_mask),
    .batch_ids    (pick_ids),
    .pk_valid     (peak_valid),
    .pk_last      (peak_last),
    .pk_data      (peak_data),
    .records_done (records_done),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .est_ready    (est_ready),
    .est_done     (est_done)
  );

  est_fifo u_fifo (
    .clk                (dsp_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .reserve            (dispatch),
    .reserve_count      (pick_count),
    .deciding           (reports_held),
    .est_valid          (est_valid),
    .est_data           (est_data),
    .est_ready          (est_ready),
    .missed_valid       (retire),
    .missed_id          (retire_id),
    .missed_allowed     (missed_allowed),
    .reject_valid       (reject),
    .reject_id          (beat_key),
    .event_lost         (event_lost),
    .m_est_data         (m_est_data),
    .m_est_valid        (m_est_valid),
    .m_est_ready        (m_est_ready),
    .fifo_count         (fifo_count),
    .reserved_count     (reserved_count),
    .write_status       (write_status),
    .write_level        (write_level),
    .write_status_floor (write_status_floor)
  );

  // ==========================================================================
  // Level floor
  // ==========================================================================

  level_floor u_floor (
    .clk                (dsp_clk),
    .rst_n              (rst_n),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata[5:0]),
    .rsp_error_next     (rsp_error_next),
    .rsp_rdata_next     (rsp_rdata_next),
    .rsp_error_floor    (rsp_error_floor),
    .rsp_rdata_floor    (rsp_rdata_floor),
    .write_status       (write_status),
    .write_level        (write_level),
    .write_status_floor (write_status_floor)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic [6:0]  bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic        lane_bist_start;
  logic [3:0]  lane_bist_done;
  logic [11:0] lane_bist_fail;

  mbist_ctrl u_mbist (
    .clk             (dsp_clk),
    .rst_n           (rst_n),
    .start           (mbist_start),
    .running         (mbist_running),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_load       (bist_load),
    .bist_rdata      ({tpl_dout_q, cap_dout_q}),
    .lane_bist_start (lane_bist_start),
    .lane_bist_done  (lane_bist_done),
    .lane_bist_fail  (lane_bist_fail)
  );

  // ==========================================================================
  // Capture and template memories
  // ==========================================================================

  sram_512x64 u_cap0 (
    .clk       (dsp_clk),
    .men       (cap_men[0]),
    .wen       (cap_wen[0]),
    .ren       (cap_ren[0]),
    .addr      (cap_addr[0]),
    .din       (cap_din),
    .bm        ({64{1'b1}}),
    .dout      (cap_dout[0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  sram_512x64 u_cap1 (
    .clk       (dsp_clk),
    .men       (cap_men[1]),
    .wen       (cap_wen[1]),
    .ren       (cap_ren[1]),
    .addr      (cap_addr[1]),
    .din       (cap_din),
    .bm        ({64{1'b1}}),
    .dout      (cap_dout[1]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  sram_512x64 u_cap2 (
    .clk       (dsp_clk),
    .men       (cap_men[2]),
    .wen       (cap_wen[2]),
    .ren       (cap_ren[2]),
    .addr      (cap_addr[2]),
    .din       (cap_din),
    .bm        ({64{1'b1}}),
    .dout      (cap_dout[2]),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  sram_512x64 u_cap3 (
    .clk       (dsp_clk),
    .men       (cap_men[3]),
    .wen       (cap_wen[3]),
    .ren       (cap_ren[3]),
    .addr      (cap_addr[3]),
    .din       (cap_din),
    .bm        ({64{1'b1}}),
    .dout      (cap_dout[3]),
    .bist_en   (bist_en[3]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  sram_512x64 u_tpl0 (
    .clk       (dsp_clk),
    .men       (tpl_men[0]),
    .wen       (tpl_wen),
    .ren       (tpl_ren),
    .addr      (tpl_addr),
    .din       (tpl_din),
    .bm        (tpl_bm),
    .dout      (tpl_dout[0]),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  sram_512x64 u_tpl1 (
    .clk       (dsp_clk),
    .men       (tpl_men[1]),
    .wen       (tpl_wen),
    .ren       (tpl_ren),
    .addr      (tpl_addr),
    .din       (tpl_din),
    .bm        (tpl_bm),
    .dout      (tpl_dout[1]),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  sram_512x64 u_tpl2 (
    .clk       (dsp_clk),
    .men       (tpl_men[2]),
    .wen       (tpl_wen),
    .ren       (tpl_ren),
    .addr      (tpl_addr),
    .din       (tpl_din),
    .bm        (tpl_bm),
    .dout      (tpl_dout[2]),
    .bist_en   (bist_en[6]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic             iso_en;
  logic [3:0]       pin_rst_n;
  logic [3:0]       pin_ctl_start;
  logic [3:0][2:0]  pin_ctl_op;
  logic [3:0][1:0]  pin_ctl_cand;
  logic [3:0]       pin_ctl_half;
  logic [3:0]       pin_ctl_done;
  logic [3:0]       pin_cap_valid;
  logic [3:0][31:0] pin_cap_data;
  logic [3:0]       pin_tpl_valid;
  logic [3:0][31:0] pin_tpl_data;
  logic [3:0]       pin_pk_valid;
  logic [3:0]       pin_pk_last;
  logic [3:0][31:0] pin_pk_data;
  logic [3:0]       pin_bist_start;
  logic [3:0]       pin_bist_done;
  logic [3:0][2:0]  pin_bist_fail;
  logic [3:0][3:0]  pin_scan_out;

  // The power intent names this net as the isolation control
  assign iso_en = lane_iso & ~test_mode;

  assign scan_out[3:0] = '0;

  lane_port u_port0 (
    .clk             (dsp_clk),
    .rst_n           (rst_n),
    .dsp_rst_n       (dsp_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .lane_reset      (lane_reset),
    .iso_en          (iso_en),
    .cmd_start       (cmd_start),
    .cmd_op          (cmd_op),
    .cmd_cand        (cmd_cand),
    .cmd_half        (cmd_half),
    .cap_valid       (sample_valid),
    .cap_data        (sample_data[0]),
    .tpl_valid       (bcast_valid),
    .tpl_data        (bcast_data),
    .bist_start      (lane_bist_start),
    .done            (lane_done[0]),
    .peak_valid      (peak_valid[0]),
    .peak_last       (peak_last[0]),
    .peak_data       (peak_data[32*0 +: 32]),
    .bist_done       (lane_bist_done[0]),
    .bist_fail       (lane_bist_fail[3*0 +: 3]),
    .lane_rst_n      (pin_rst_n[0]),
    .lane_ctl_start  (pin_ctl_start[0]),
    .lane_ctl_op     (pin_ctl_op[0]),
    .lane_ctl_cand   (pin_ctl_cand[0]),
    .lane_ctl_half   (pin_ctl_half[0]),
    .lane_cap_valid  (pin_cap_valid[0]),
    .lane_cap_data   (pin_cap_data[0]),
    .lane_tpl_valid  (pin_tpl_valid[0]),
    .lane_tpl_data   (pin_tpl_data[0]),
    .lane_bist_start (pin_bist_start[0]),
    .lane_ctl_done   (pin_ctl_done[0]),
    .lane_pk_valid   (pin_pk_valid[0]),
    .lane_pk_last    (pin_pk_last[0]),
    .lane_pk_data    (pin_pk_data[0]),
    .lane_bist_done  (pin_bist_done[0]),
    .lane_bist_fail  (pin_bist_fail[0]),
    .lane_scan_out   (pin_scan_out[0]),
    .scan_out        (scan_out[7:4])
  );

  stawell_lane u_lane0 (
    .dsp_clk    (dsp_clk),
    .rst_n      (pin_rst_n[0]),
    .ctl_start  (pin_ctl_start[0]),
    .ctl_op     (pin_ctl_op[0]),
    .ctl_cand   (pin_ctl_cand[0]),
    .ctl_half   (pin_ctl_half[0]),
    .ctl_done   (pin_ctl_done[0]),
    .cap_valid  (pin_cap_valid[0]),
    .cap_data   (pin_cap_data[0]),
    .tpl_valid  (pin_tpl_valid[0]),
    .tpl_data   (pin_tpl_data[0]),
    .pk_valid   (pin_pk_valid[0]),
    .pk_last    (pin_pk_last[0]),
    .pk_data    (pin_pk_data[0]),
    .bist_start (pin_bist_start[0]),
    .bist_done  (pin_bist_done[0]),
    .bist_fail  (pin_bist_fail[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (pin_scan_out[0])
  );

  lane_port u_port1 (
    .clk             (dsp_clk),
    .rst_n           (rst_n),
    .dsp_rst_n       (dsp_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .lane_reset      (lane_reset),
    .iso_en          (iso_en),
    .cmd_start       (cmd_start),
    .cmd_op          (cmd_op),
    .cmd_cand        (cmd_cand),
    .cmd_half        (cmd_half),
    .cap_valid       (sample_valid),
    .cap_data        (sample_data[1]),
    .tpl_valid       (bcast_valid),
    .tpl_data        (bcast_data),
    .bist_start      (lane_bist_start),
    .done            (lane_done[1]),
    .peak_valid      (peak_valid[1]),
    .peak_last       (peak_last[1]),
    .peak_data       (peak_data[32*1 +: 32]),
    .bist_done       (lane_bist_done[1]),
    .bist_fail       (lane_bist_fail[3*1 +: 3]),
    .lane_rst_n      (pin_rst_n[1]),
    .lane_ctl_start  (pin_ctl_start[1]),
    .lane_ctl_op     (pin_ctl_op[1]),
    .lane_ctl_cand   (pin_ctl_cand[1]),
    .lane_ctl_half   (pin_ctl_half[1]),
    .lane_cap_valid  (pin_cap_valid[1]),
    .lane_cap_data   (pin_cap_data[1]),
    .lane_tpl_valid  (pin_tpl_valid[1]),
    .lane_tpl_data   (pin_tpl_data[1]),
    .lane_bist_start (pin_bist_start[1]),
    .lane_ctl_done   (pin_ctl_done[1]),
    .lane_pk_valid   (pin_pk_valid[1]),
    .lane_pk_last    (pin_pk_last[1]),
    .lane_pk_data    (pin_pk_data[1]),
    .lane_bist_done  (pin_bist_done[1]),
    .lane_bist_fail  (pin_bist_fail[1]),
    .lane_scan_out   (pin_scan_out[1]),
    .scan_out        (scan_out[11:8])
  );

  stawell_lane u_lane1 (
    .dsp_clk    (dsp_clk),
    .rst_n      (pin_rst_n[1]),
    .ctl_start  (pin_ctl_start[1]),
    .ctl_op     (pin_ctl_op[1]),
    .ctl_cand   (pin_ctl_cand[1]),
    .ctl_half   (pin_ctl_half[1]),
    .ctl_done   (pin_ctl_done[1]),
    .cap_valid  (pin_cap_valid[1]),
    .cap_data   (pin_cap_data[1]),
    .tpl_valid  (pin_tpl_valid[1]),
    .tpl_data   (pin_tpl_data[1]),
    .pk_valid   (pin_pk_valid[1]),
    .pk_last    (pin_pk_last[1]),
    .pk_data    (pin_pk_data[1]),
    .bist_start (pin_bist_start[1]),
    .bist_done  (pin_bist_done[1]),
    .bist_fail  (pin_bist_fail[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (pin_scan_out[1])
  );

  lane_port u_port2 (
    .clk             (dsp_clk),
    .rst_n           (rst_n),
    .dsp_rst_n       (dsp_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .lane_reset      (lane_reset),
    .iso_en          (iso_en),
    .cmd_start       (cmd_start),
    .cmd_op          (cmd_op),
    .cmd_cand        (cmd_cand),
    .cmd_half        (cmd_half),
    .cap_valid       (sample_valid),
    .cap_data        (sample_data[2]),
    .tpl_valid       (bcast_valid),
    .tpl_data        (bcast_data),
    .bist_start      (lane_bist_start),
    .done            (lane_done[2]),
    .peak_valid      (peak_valid[2]),
    .peak_last       (peak_last[2]),
    .peak_data       (peak_data[32*2 +: 32]),
    .bist_done       (lane_bist_done[2]),
    .bist_fail       (lane_bist_fail[3*2 +: 3]),
    .lane_rst_n      (pin_rst_n[2]),
    .lane_ctl_start  (pin_ctl_start[2]),
    .lane_ctl_op     (pin_ctl_op[2]),
    .lane_ctl_cand   (pin_ctl_cand[2]),
    .lane_ctl_half   (pin_ctl_half[2]),
    .lane_cap_valid  (pin_cap_valid[2]),
    .lane_cap_data   (pin_cap_data[2]),
    .lane_tpl_valid  (pin_tpl_valid[2]),
    .lane_tpl_data   (pin_tpl_data[2]),
    .lane_bist_start (pin_bist_start[2]),
    .lane_ctl_done   (pin_ctl_done[2]),
    .lane_pk_valid   (pin_pk_valid[2]),
    .lane_pk_last    (pin_pk_last[2]),
    .lane_pk_data    (pin_pk_data[2]),
    .lane_bist_done  (pin_bist_done[2]),
    .lane_bist_fail  (pin_bist_fail[2]),
    .lane_scan_out   (pin_scan_out[2]),
    .scan_out        (scan_out[15:12])
  );

  stawell_lane u_lane2 (
    .dsp_clk    (dsp_clk),
    .rst_n      (pin_rst_n[2]),
    .ctl_start  (pin_ctl_start[2]),
    .ctl_op     (pin_ctl_op[2]),
    .ctl_cand   (pin_ctl_cand[2]),
    .ctl_half   (pin_ctl_half[2]),
    .ctl_done   (pin_ctl_done[2]),
    .cap_valid  (pin_cap_valid[2]),
    .cap_data   (pin_cap_data[2]),
    .tpl_valid  (pin_tpl_valid[2]),
    .tpl_data   (pin_tpl_data[2]),
    .pk_valid   (pin_pk_valid[2]),
    .pk_last    (pin_pk_last[2]),
    .pk_data    (pin_pk_data[2]),
    .bist_start (pin_bist_start[2]),
    .bist_done  (pin_bist_done[2]),
    .bist_fail  (pin_bist_fail[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (pin_scan_out[2])
  );

  lane_port u_port3 (
    .clk             (dsp_clk),
    .rst_n           (rst_n),
    .dsp_rst_n       (dsp_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .lane_reset      (lane_reset),
    .iso_en          (iso_en),
    .cmd_start       (cmd_start),
    .cmd_op          (cmd_op),
    .cmd_cand        (cmd_cand),
    .cmd_half        (cmd_half),
    .cap_valid       (sample_valid),
    .cap_data        (sample_data[3]),
    .tpl_valid       (bcast_valid),
    .tpl_data        (bcast_data),
    .bist_start      (lane_bist_start),
    .done            (lane_done[3]),
    .peak_valid      (peak_valid[3]),
    .peak_last       (peak_last[3]),
    .peak_data       (peak_data[32*3 +: 32]),
    .bist_done       (lane_bist_done[3]),
    .bist_fail       (lane_bist_fail[3*3 +: 3]),
    .lane_rst_n      (pin_rst_n[3]),
    .lane_ctl_start  (pin_ctl_start[3]),
    .lane_ctl_op     (pin_ctl_op[3]),
    .lane_ctl_cand   (pin_ctl_cand[3]),
    .lane_ctl_half   (pin_ctl_half[3]),
    .lane_cap_valid  (pin_cap_valid[3]),
    .lane_cap_data   (pin_cap_data[3]),
    .lane_tpl_valid  (pin_tpl_valid[3]),
    .lane_tpl_data   (pin_tpl_data[3]),
    .lane_bist_start (pin_bist_start[3]),
    .lane_ctl_done   (pin_ctl_done[3]),
    .lane_pk_valid   (pin_pk_valid[3]),
    .lane_pk_last    (pin_pk_last[3]),
    .lane_pk_data    (pin_pk_data[3]),
    .lane_bist_done  (pin_bist_done[3]),
    .lane_bist_fail  (pin_bist_fail[3]),
    .lane_scan_out   (pin_scan_out[3]),
    .scan_out        (scan_out[19:16])
  );

  stawell_lane u_lane3 (
    .dsp_clk    (dsp_clk),
    .rst_n      (pin_rst_n[3]),
    .ctl_start  (pin_ctl_start[3]),
    .ctl_op     (pin_ctl_op[3]),
    .ctl_cand   (pin_ctl_cand[3]),
    .ctl_half   (pin_ctl_half[3]),
    .ctl_done   (pin_ctl_done[3]),
    .cap_valid  (pin_cap_valid[3]),
    .cap_data   (pin_cap_data[3]),
    .tpl_valid  (pin_tpl_valid[3]),
    .tpl_data   (pin_tpl_data[3]),
    .pk_valid   (pin_pk_valid[3]),
    .pk_last    (pin_pk_last[3]),
    .pk_data    (pin_pk_data[3]),
    .bist_start (pin_bist_start[3]),
    .bist_done  (pin_bist_done[3]),
    .bist_fail  (pin_bist_fail[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (pin_scan_out[3])
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Every run of cap_valid at a lane's pins lasts exactly one window
  for (genvar k = 0; k < LANES; k++) begin : g_lane_check
    a_cap_run_end : assert property (@(posedge dsp_clk) disable iff (!rst_n)
      $fell(pin_cap_valid[k]) |-> $past($rose(pin_cap_valid[k]), N_POINTS));

    a_cap_run_length : assert property (@(posedge dsp_clk) disable iff (!rst_n)
      $past($rose(pin_cap_valid[k]), N_POINTS) |-> !pin_cap_valid[k]);

    a_tpl_lead : assert property (@(posedge dsp_clk) disable iff (!rst_n)
      $past(pin_ctl_start[k] && pin_ctl_op[k] == OP_INVERSE, TPL_LEAD)
      |-> $rose(pin_tpl_valid[k]));
  end

  // A selected slot is not written until its read-out has ended
  for (genvar j = 0; j < 4; j++) begin : g_slot_check
    a_slot_held : assert property (@(posedge dsp_clk) disable iff (!rst_n)
      cap_men[j] && cap_wen[j] |-> !(phase ? read_slots[2*j+1] : read_slots[2*j]));
  end

endmodule
