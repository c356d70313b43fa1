--- a/rtl/pkg/stawell_pkg.sv
+++ b/rtl/pkg/stawell_pkg.sv
@@ -20,6 +20,7 @@
   localparam logic [1:0] ST_ESTIMATE = 2'd0;
   localparam logic [1:0] ST_MISSED   = 2'd1;
   localparam logic [1:0] ST_REJECTED = 2'd2;
+  localparam logic [1:0] ST_WEAK     = 2'd3;
 
   // Batch step codes
   localparam logic [3:0] STEP_IDLE     = 4'd0;
@@ -46,6 +47,7 @@
   localparam logic [15:0] REG_IRQ_ENABLE    = 16'h012C;
   localparam logic [15:0] REG_MBIST_CTRL    = 16'h0130;
   localparam logic [15:0] REG_MBIST_STATUS  = 16'h0134;
+  localparam logic [15:0] REG_LEVEL_FLOOR   = 16'h0138;
   localparam logic [15:0] TEMPLATE_BASE     = 16'h4000;
 
   localparam logic [31:0] ID_VALUE          = 32'h5354_0001;
--- a/rtl/top/dsp_regs.sv
+++ b/rtl/top/dsp_regs.sv
@@ -13,6 +13,10 @@
   output logic        rsp_valid,
   output logic        rsp_error,
   output logic [31:0] rsp_rdata,
+  output logic        rsp_error_next,
+  output logic [5:0]  rsp_rdata_next,
+  input  logic        rsp_error_floor,
+  input  logic [5:0]  rsp_rdata_floor,
   output logic        irq_dsp,
   output logic        ctrl_hold,
   output logic        ctrl_tpl_load,
@@ -111,6 +115,7 @@
       REG_IRQ_STATUS:    read_value = {27'd0, irq_status};
       REG_IRQ_ENABLE:    read_value = {27'd0, irq_enable};
       REG_MBIST_CTRL:    read_value = 32'd0;
+      REG_LEVEL_FLOOR:   read_value = 32'd0;
       REG_MBIST_STATUS: begin
         read_only  = 1'b1;
         read_value = {5'd0, mbist_fail, 5'd0, |mbist_fail, mbist_running, mbist_done};
@@ -139,6 +144,22 @@
   // Response
   // ==========================================================================
 
+  logic [31:0] rdata_next;
+
+  // Value loaded with the response
+  always_comb begin
+    if (tpl_wait && tpl_ack) begin
+      rsp_error_next = 1'b0;
+      rdata_next     = req_write ? 32'd0 : tpl_rdata;
+    end else begin
+      rsp_error_next = refused;
+      rdata_next     = (req_write || refused) ? 32'd0 : read_value;
+    end
+  end
+
+  // Error and low data bits pass the level floor
+  assign rsp_rdata_next = rdata_next[5:0];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rsp_valid   <= 1'b0;
@@ -156,12 +177,12 @@
       end else if (tpl_wait && tpl_ack) begin
         tpl_wait  <= 1'b0;
         rsp_valid <= 1'b1;
-        rsp_error <= 1'b0;
-        rsp_rdata <= req_write ? 32'd0 : tpl_rdata;
+        rsp_error <= rsp_error_floor;
+        rsp_rdata <= {rdata_next[31:6], rsp_rdata_floor};
       end else if (req_valid) begin
         rsp_valid <= 1'b1;
-        rsp_error <= refused;
-        rsp_rdata <= (req_write || refused) ? 32'd0 : read_value;
+        rsp_error <= rsp_error_floor;
+        rsp_rdata <= {rdata_next[31:6], rsp_rdata_floor};
       end
     end
   end
--- a/rtl/top/est_fifo.sv
+++ b/rtl/top/est_fifo.sv
@@ -30,7 +30,11 @@
   input  logic        m_est_ready,
 
   output logic [2:0]  fifo_count,
-  output logic [2:0]  reserved_count
+  output logic [2:0]  reserved_count,
+
+  output logic [1:0]  write_status,
+  output logic [5:0]  write_level,
+  input  logic [1:0]  write_status_floor
 );
 
   localparam int DEPTH = 4;
@@ -71,6 +75,10 @@
     end
   end
 
+  // Status and level go to the level floor compare
+  assign write_status = write_data[63:62];
+  assign write_level  = write_data[5:0];
+
   // --------------------------------------------------------------------------
   // Rejected report holding register
   // --------------------------------------------------------------------------
@@ -133,7 +141,7 @@
       if (!rst_n) begin
         word_reg <= '0;
       end else begin
-        word_reg <= write_data;
+        word_reg <= {write_status_floor, write_data[61:0]};
       end
     end
 
--- a/rtl/top/level_floor.sv
+++ b/rtl/top/level_floor.sv
@@ -0,0 +1,66 @@
+// ============================================================================
+// level_floor.sv : level floor register and weak estimate status
+// ============================================================================
+
+module level_floor
+  import stawell_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+
+  input  logic        req_valid,
+  input  logic        req_write,
+  input  logic [15:0] req_addr,
+  input  logic [5:0]  req_wdata,
+  input  logic        rsp_error_next,
+  input  logic [5:0]  rsp_rdata_next,
+  output logic        rsp_error_floor,
+  output logic [5:0]  rsp_rdata_floor,
+
+  input  logic [1:0]  write_status,
+  input  logic [5:0]  write_level,
+  output logic [1:0]  write_status_floor
+);
+
+  // ==========================================================================
+  // Floor register
+  // ==========================================================================
+
+  logic       select;
+  logic       write;
+  logic       read;
+  logic [5:0] floor;
+
+  assign select = (req_addr == REG_LEVEL_FLOOR);
+  assign write  = req_valid & req_write & select;
+  assign read   = req_valid & ~req_write & select;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      floor <= 6'd0;
+    end else if (write) begin
+      floor <= req_wdata;
+    end
+  end
+
+  // ==========================================================================
+  // Response override
+  // ==========================================================================
+
+  // The register block answers this offset with data 0, so a read takes
+  // the floor in place of its data, one multiplexer a bit. The error is
+  // cleared here as well, so that the answer does not rest on the
+  // register block's own decode of this offset.
+  assign rsp_rdata_floor = read ? floor : rsp_rdata_next;
+  assign rsp_error_floor = rsp_error_next & ~(req_valid & select);
+
+  // ==========================================================================
+  // Weak estimates
+  // ==========================================================================
+
+  logic weak_estimate;
+
+  assign weak_estimate      = (write_status == ST_ESTIMATE) & (write_level < floor);
+  assign write_status_floor = weak_estimate ? ST_WEAK : write_status;
+
+endmodule
--- a/rtl/top/stawell.sv
+++ b/rtl/top/stawell.sv
@@ -68,6 +68,10 @@
   logic        rsp_valid;
   logic        rsp_error;
   logic [31:0] rsp_rdata;
+  logic        rsp_error_next;
+  logic [5:0]  rsp_rdata_next;
+  logic        rsp_error_floor;
+  logic [5:0]  rsp_rdata_floor;
   logic        irq_dsp;
   logic        ctrl_hold;
   logic        ctrl_tpl_load;
@@ -127,47 +131,51 @@
   );
 
   dsp_regs u_regs (
-    .clk            (dsp_clk),
-    .rst_n          (rst_n),
-    .test_mode      (test_mode),
-    .req_valid      (req_valid),
-    .req_write      (req_write),
-    .req_addr       (req_addr),
-    .req_wdata      (req_wdata),
-    .rsp_valid      (rsp_valid),
-    .rsp_error      (rsp_error),
-    .rsp_rdata      (rsp_rdata),
-    .irq_dsp        (irq_dsp),
-    .ctrl_hold      (ctrl_hold),
-    .ctrl_tpl_load  (ctrl_tpl_load),
-    .lane_iso       (lane_iso),
-    .lane_reset     (lane_reset),
-    .batch_latency  (batch_latency),
-    .mbist_start    (mbist_start),
-    .tpl_req        (tpl_req),
-    .tpl_write      (tpl_write),
-    .tpl_sel        (tpl_sel),
-    .tpl_word       (tpl_word),
-    .tpl_half       (tpl_half),
-    .tpl_wdata      (tpl_wdata),
-    .tpl_ack        (tpl_ack),
-    .tpl_rdata      (tpl_rdata),
-    .busy           (busy),
-    .step           (step),
-    .stage          (stage),
-    .stored_count   (stored_count),
-    .table_count    (table_count),
-    .fifo_count     (fifo_count),
-    .reserved_count (reserved_count),
-    .batch_cycles   (batch_cycles),
-    .time_base      (time_now),
-    .event_dropped  (event_dropped),
-    .event_rejected (event_rejected),
-    .event_lost     (event_lost),
-    .event_missed   (event_missed),
-    .mbist_done     (mbist_done),
-    .mbist_running  (mbist_running),
-    .mbist_fail     (mbist_fail)
+    .clk             (dsp_clk),
+    .rst_n           (rst_n),
+    .test_mode       (test_mode),
+    .req_valid       (req_valid),
+    .req_write       (req_write),
+    .req_addr        (req_addr),
+    .req_wdata       (req_wdata),
+    .rsp_valid       (rsp_valid),
+    .rsp_error       (rsp_error),
+    .rsp_rdata       (rsp_rdata),
+    .rsp_error_next  (rsp_error_next),
+    .rsp_rdata_next  (rsp_rdata_next),
+    .rsp_error_floor (rsp_error_floor),
+    .rsp_rdata_floor (rsp_rdata_floor),
+    .irq_dsp         (irq_dsp),
+    .ctrl_hold       (ctrl_hold),
+    .ctrl_tpl_load   (ctrl_tpl_load),
+    .lane_iso        (lane_iso),
+    .lane_reset      (lane_reset),
+    .batch_latency   (batch_latency),
+    .mbist_start     (mbist_start),
+    .tpl_req         (tpl_req),
+    .tpl_write       (tpl_write),
+    .tpl_sel         (tpl_sel),
+    .tpl_word        (tpl_word),
+    .tpl_half        (tpl_half),
+    .tpl_wdata       (tpl_wdata),
+    .tpl_ack         (tpl_ack),
+    .tpl_rdata       (tpl_rdata),
+    .busy            (busy),
+    .step            (step),
+    .stage           (stage),
+    .stored_count    (stored_count),
+    .table_count     (table_count),
+    .fifo_count      (fifo_count),
+    .reserved_count  (reserved_count),
+    .batch_cycles    (batch_cycles),
+    .time_base       (time_now),
+    .event_dropped   (event_dropped),
+    .event_rejected  (event_rejected),
+    .event_lost      (event_lost),
+    .event_missed    (event_missed),
+    .mbist_done      (mbist_done),
+    .mbist_running   (mbist_running),
+    .mbist_fail      (mbist_fail)
   );
 
   // ==========================================================================
@@ -418,6 +426,9 @@
   logic         est_valid;
   logic [63:0]  est_data;
   logic         est_ready;
+  logic [1:0]   write_status;
+  logic [5:0]   write_level;
+  logic [1:0]   write_status_floor;
 
   interpolator u_interp (
     .clk          (dsp_clk),
@@ -437,26 +448,49 @@
   );
 
   est_fifo u_fifo (
-    .clk            (dsp_clk),
-    .rst_n          (rst_n),
-    .scan_en        (scan_en),
-    .reserve        (dispatch),
-    .reserve_count  (pick_count),
-    .deciding       (reports_held),
-    .est_valid      (est_valid),
-    .est_data       (est_data),
-    .est_ready      (est_ready),
-    .missed_valid   (retire),
-    .missed_id      (retire_id),
-    .missed_allowed (missed_allowed),
-    .reject_valid   (reject),
-    .reject_id      (beat_key),
-    .event_lost     (event_lost),
-    .m_est_data     (m_est_data),
-    .m_est_valid    (m_est_valid),
-    .m_est_ready    (m_est_ready),
-    .fifo_count     (fifo_count),
-    .reserved_count (reserved_count)
+    .clk                (dsp_clk),
+    .rst_n              (rst_n),
+    .scan_en            (scan_en),
+    .reserve            (dispatch),
+    .reserve_count      (pick_count),
+    .deciding           (reports_held),
+    .est_valid          (est_valid),
+    .est_data           (est_data),
+    .est_ready          (est_ready),
+    .missed_valid       (retire),
+    .missed_id          (retire_id),
+    .missed_allowed     (missed_allowed),
+    .reject_valid       (reject),
+    .reject_id          (beat_key),
+    .event_lost         (event_lost),
+    .m_est_data         (m_est_data),
+    .m_est_valid        (m_est_valid),
+    .m_est_ready        (m_est_ready),
+    .fifo_count         (fifo_count),
+    .reserved_count     (reserved_count),
+    .write_status       (write_status),
+    .write_level        (write_level),
+    .write_status_floor (write_status_floor)
+  );
+
+  // ==========================================================================
+  // Level floor
+  // ==========================================================================
+
+  level_floor u_floor (
+    .clk                (dsp_clk),
+    .rst_n              (rst_n),
+    .req_valid          (req_valid),
+    .req_write          (req_write),
+    .req_addr           (req_addr),
+    .req_wdata          (req_wdata[5:0]),
+    .rsp_error_next     (rsp_error_next),
+    .rsp_rdata_next     (rsp_rdata_next),
+    .rsp_error_floor    (rsp_error_floor),
+    .rsp_rdata_floor    (rsp_rdata_floor),
+    .write_status       (write_status),
+    .write_level        (write_level),
+    .write_status_floor (write_status_floor)
   );
 
   // ==========================================================================
