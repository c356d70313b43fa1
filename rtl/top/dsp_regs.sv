// ============================================================================
// dsp_regs.sv : dsp_clk registers, counters and template access
// ============================================================================

module dsp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error_next,
  output logic [5:0]  rsp_rdata_next,
  input  logic        rsp_error_floor,
  input  logic [5:0]  rsp_rdata_floor,
  output logic        irq_dsp,
  output logic        ctrl_hold,
  output logic        ctrl_tpl_load,
  output logic        lane_iso,
  output logic        lane_reset,
  output logic [23:0] batch_latency,
  output logic        mbist_start,
  output logic        tpl_req,
  output logic        tpl_write,
  output logic [1:0]  tpl_sel,
  output logic [8:0]  tpl_word,
  output logic        tpl_half,
  output logic [31:0] tpl_wdata,
  input  logic        tpl_ack,
  input  logic [31:0] tpl_rdata,
  input  logic        busy,
  input  logic [3:0]  step,
  input  logic [3:0]  stage,
  input  logic [3:0]  stored_count,
  input  logic [5:0]  table_count,
  input  logic [2:0]  fifo_count,
  input  logic [2:0]  reserved_count,
  input  logic [17:0] batch_cycles,
  input  logic [25:0] time_base,
  input  logic        event_dropped,
  input  logic        event_rejected,
  input  logic        event_lost,
  input  logic        event_missed,
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic [18:0] mbist_fail
);

  import stawell_pkg::*;

  // ==========================================================================
  // Register state
  // ==========================================================================

  logic [15:0] drop_count;
  logic [15:0] reject_count;
  logic [15:0] lost_count;
  logic [15:0] missed_count;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic        mbist_done_seen;
  logic        tpl_wait;
  logic        tpl_ready;

  assign tpl_ready = ctrl_tpl_load && !busy;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic        tpl_window;
  logic        mapped;
  logic        read_only;
  logic        power_refused;
  logic        start_asked;
  logic        start_refused;
  logic        tpl_refused;
  logic        refused;
  logic        tpl_go;
  logic        reg_write;
  logic [31:0] read_value;

  // Templates occupy 0x4000 to 0x6FFF, three 4 KB pages
  assign tpl_window = (req_addr[15:14] == 2'b01) && (req_addr[13:12] != 2'b11);

  always_comb begin
    mapped     = 1'b1;
    read_only  = 1'b0;
    read_value = 32'd0;
    case (req_addr)
      REG_CTRL:          read_value = {30'd0, ctrl_tpl_load, ctrl_hold};
      REG_POWER:         read_value = {30'd0, lane_reset, lane_iso};
      REG_BATCH_LATENCY: read_value = {8'd0, batch_latency};
      REG_STATUS: begin
        read_only  = 1'b1;
        read_value = {6'd0, reserved_count, fifo_count, table_count, stored_count,
                      stage, step, tpl_ready, busy};
      end
      REG_DROP_COUNT:    read_value = {16'd0, drop_count};
      REG_REJECT_COUNT:  read_value = {16'd0, reject_count};
      REG_LOST_COUNT:    read_value = {16'd0, lost_count};
      REG_MISSED_COUNT:  read_value = {16'd0, missed_count};
      REG_BATCH_CYCLES: begin
        read_only  = 1'b1;
        read_value = {14'd0, batch_cycles};
      end
      REG_TIME: begin
        read_only  = 1'b1;
        read_value = {6'd0, time_base};
      end
      REG_IRQ_STATUS:    read_value = {27'd0, irq_status};
      REG_IRQ_ENABLE:    read_value = {27'd0, irq_enable};
      REG_MBIST_CTRL:    read_value = 32'd0;
      REG_LEVEL_FLOOR:   read_value = 32'd0;
      REG_MBIST_STATUS: begin
        read_only  = 1'b1;
        read_value = {5'd0, mbist_fail, 5'd0, |mbist_fail, mbist_running, mbist_done};
      end
      default:           mapped = 1'b0;
    endcase
  end

  // Setting either power bit while a batch runs would cut a running lane
  assign power_refused = (req_addr == REG_POWER) && req_write && busy && (req_wdata[1:0] != 2'b00);

  // A second start while BIST runs is refused as well, since the engines
  // take no start while busy.
  assign start_asked   = (req_addr == REG_MBIST_CTRL) && req_write && req_wdata[0];
  assign start_refused = start_asked && (!test_mode || busy || mbist_running);

  assign tpl_refused = !tpl_ready || mbist_running;

  assign refused = tpl_window ? tpl_refused
                              : (!mapped || (read_only && req_write) || power_refused || start_refused);

  assign tpl_go    = req_valid && tpl_window && !tpl_refused;
  assign reg_write = req_valid && req_write && !tpl_window && !refused;

  // ==========================================================================
  // Response
  // ==========================================================================

  logic [31:0] rdata_next;

  // Value loaded with the response
  always_comb begin
    if (tpl_wait && tpl_ack) begin
      rsp_error_next = 1'b0;
      rdata_next     = req_write ? 32'd0 : tpl_rdata;
    end else begin
      rsp_error_next = refused;
      rdata_next     = (req_write || refused) ? 32'd0 : read_value;
    end
  end

  // Error and low data bits pass the level floor
  assign rsp_rdata_next = rdata_next[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid   <= 1'b0;
      rsp_error   <= 1'b0;
      rsp_rdata   <= 32'd0;
      tpl_req     <= 1'b0;
      tpl_wait    <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      rsp_valid   <= 1'b0;
      tpl_req     <= tpl_go;
      mbist_start <= reg_write && start_asked;
      if (tpl_go) begin
        tpl_wait <= 1'b1;
      end else if (tpl_wait && tpl_ack) begin
        tpl_wait  <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_error <= rsp_error_floor;
        rsp_rdata <= {rdata_next[31:6], rsp_rdata_floor};
      end else if (req_valid) begin
        rsp_valid <= 1'b1;
        rsp_error <= rsp_error_floor;
        rsp_rdata <= {rdata_next[31:6], rsp_rdata_floor};
      end
    end
  end

  // The request fields stay fixed until the response, so the template port
  // takes them as they are.
  assign tpl_write = req_write;
  assign tpl_sel   = req_addr[13:12];
  assign tpl_word  = req_addr[11:3];
  assign tpl_half  = req_addr[2];
  assign tpl_wdata = req_wdata;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_hold     <= 1'b0;
      ctrl_tpl_load <= 1'b0;
      lane_iso      <= 1'b1;
      lane_reset    <= 1'b1;
      batch_latency <= BATCH_LATENCY_RST;
      irq_enable    <= 5'd0;
    end else if (reg_write) begin
      case (req_addr)
        REG_CTRL: begin
          ctrl_hold     <= req_wdata[0];
          ctrl_tpl_load <= req_wdata[1];
        end
        REG_POWER: begin
          lane_iso   <= req_wdata[0];
          lane_reset <= req_wdata[1];
        end
        REG_BATCH_LATENCY: batch_latency <= req_wdata[23:0];
        REG_IRQ_ENABLE:    irq_enable    <= req_wdata[4:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic clear_drop;
  logic clear_reject;
  logic clear_lost;
  logic clear_missed;

  assign clear_drop   = reg_write && (req_addr == REG_DROP_COUNT);
  assign clear_reject = reg_write && (req_addr == REG_REJECT_COUNT);
  assign clear_lost   = reg_write && (req_addr == REG_LOST_COUNT);
  assign clear_missed = reg_write && (req_addr == REG_MISSED_COUNT);

  // An event in the cycle of a clearing write is counted after the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count   <= 16'd0;
      reject_count <= 16'd0;
      lost_count   <= 16'd0;
      missed_count <= 16'd0;
    end else begin
      if (clear_drop) begin
        drop_count <= {15'd0, event_dropped};
      end else if (event_dropped && !(&drop_count)) begin
        drop_count <= drop_count + 16'd1;
      end
      if (clear_reject) begin
        reject_count <= {15'd0, event_rejected};
      end else if (event_rejected && !(&reject_count)) begin
        reject_count <= reject_count + 16'd1;
      end
      if (clear_lost) begin
        lost_count <= {15'd0, event_lost};
      end else if (event_lost && !(&lost_count)) begin
        lost_count <= lost_count + 16'd1;
      end
      if (clear_missed) begin
        missed_count <= {15'd0, event_missed};
      end else if (event_missed && !(&missed_count)) begin
        missed_count <= missed_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  assign irq_set   = {event_missed, event_lost, event_rejected, event_dropped,
                      mbist_done && !mbist_done_seen};
  assign irq_clear = (reg_write && (req_addr == REG_IRQ_STATUS)) ? req_wdata[4:0] : 5'd0;

  // A bit that is set and cleared in one cycle stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status      <= 5'd0;
      mbist_done_seen <= 1'b0;
      irq_dsp         <= 1'b0;
    end else begin
      irq_status      <= (irq_status & ~irq_clear) | irq_set;
      mbist_done_seen <= mbist_done;
      irq_dsp         <= |(irq_status & irq_enable);
    end
  end

endmodule
