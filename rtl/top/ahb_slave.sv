// ============================================================================
// ahb_slave.sv : AHB-Lite slave and request crossing to dsp_clk
// ============================================================================

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        test_mode,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata,
  input  logic        irq_dsp
);

  import stawell_pkg::*;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic h_rst_n;
  logic d_rst_n;

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (h_rst_n)
  );

  reset_sync u_dsp_reset (
    .clk       (dsp_clk),
    .rst_n_in  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (d_rst_n)
  );

  // ==========================================================================
  // dsp_clk reset flag
  // ==========================================================================

  logic dsp_down_meta;
  logic dsp_in_reset;

  // Set by the dsp_clk reset pin at once and released through the
  // synchronizer. One more register takes the asynchronous assertion off the
  // state machine, so the flag is seen at the next edge and clears two to
  // three cycles after the pin rises.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_dsp_flag_sync (
    .clk   (hclk),
    .rst_n (dsp_rst_n),
    .d     (1'b0),
    .q     (dsp_down_meta)
  );

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      dsp_in_reset <= 1'b0;
    end else begin
      dsp_in_reset <= dsp_down_meta;
    end
  end

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  logic access;
  logic aligned;
  logic local_page;
  logic local_read;
  logic refused;

  assign access     = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign aligned    = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign local_page = (ahb_haddr[15:8] == 8'h00);
  assign local_read = !ahb_hwrite && (ahb_haddr[7:3] == 5'd0);
  assign refused    = !aligned || (local_page && !local_read) || (!local_page && dsp_in_reset);

  // ==========================================================================
  // Data phase, hclk side
  // ==========================================================================

  logic        pending;
  logic        error_first;
  logic        req_hclk;
  logic        ack_hclk;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        rsp_error_held;
  logic [31:0] rsp_rdata_held;
  logic        req_dsp;
  logic        taken;
  logic        outstanding;
  logic        ack_dsp;
  logic        issue;

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      pending       <= 1'b0;
      error_first   <= 1'b0;
      req_hclk      <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
    end else if (error_first) begin
      error_first   <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (pending) begin
      if (dsp_in_reset || (req_hclk && ack_hclk && rsp_error_held)) begin
        pending     <= 1'b0;
        req_hclk    <= 1'b0;
        error_first <= 1'b1;
        ahb_hresp   <= 1'b1;
      end else if (req_hclk && ack_hclk) begin
        pending       <= 1'b0;
        req_hclk      <= 1'b0;
        ahb_hreadyout <= 1'b1;
        if (!held_write) begin
          ahb_hrdata <= rsp_rdata_held;
        end
      end else if (!req_hclk && !ack_hclk) begin
        req_hclk <= 1'b1;
      end
    end else begin
      ahb_hresp <= 1'b0;
      if (access) begin
        if (refused) begin
          error_first   <= 1'b1;
          ahb_hreadyout <= 1'b0;
          ahb_hresp     <= 1'b1;
        end else if (local_page) begin
          ahb_hrdata <= ahb_haddr[2] ? {31'd0, dsp_in_reset} : ID_VALUE;
        end else begin
          pending       <= 1'b1;
          ahb_hreadyout <= 1'b0;
        end
      end
    end
  end

  // Held request fields have no reset and load only while the hclk reset
  // is released. A request cut by that reset can still be issued up to two
  // dsp_clk cycles later, so an address phase sampled during the reset must
  // not replace its address and direction.
  always_ff @(posedge hclk) begin
    if (access && !pending && !error_first && h_rst_n) begin
      held_addr  <= ahb_haddr;
      held_write <= ahb_hwrite;
    end
    if (pending && !req_hclk && held_write) begin
      held_wdata <= ahb_hwdata;
    end
  end

  sync_2ff u_ack_sync (
    .clk   (hclk),
    .rst_n (h_rst_n),
    .d     (ack_dsp),
    .q     (ack_hclk)
  );

  sync_2ff u_irq_sync (
    .clk   (hclk),
    .rst_n (h_rst_n),
    .d     (irq_dsp),
    .q     (irq)
  );

  // ==========================================================================
  // Request and response, dsp_clk side
  // ==========================================================================

  sync_2ff u_req_sync (
    .clk   (dsp_clk),
    .rst_n (d_rst_n),
    .d     (req_hclk),
    .q     (req_dsp)
  );

  assign issue = req_dsp && !taken && !outstanding;

  // A reset of hclk clears the request flop, so the handshake here returns
  // to idle when the synchronized request falls. A response to a dropped
  // request is still awaited through outstanding, so the register block
  // never sees two requests at once.
  always_ff @(posedge dsp_clk or negedge d_rst_n) begin
    if (!d_rst_n) begin
      req_valid   <= 1'b0;
      req_write   <= 1'b0;
      req_addr    <= 16'd0;
      req_wdata   <= 32'd0;
      taken       <= 1'b0;
      outstanding <= 1'b0;
      ack_dsp     <= 1'b0;
    end else begin
      req_valid <= issue;
      if (issue) begin
        req_write   <= held_write;
        req_addr    <= held_addr;
        req_wdata   <= held_wdata;
        outstanding <= 1'b1;
      end else if (rsp_valid) begin
        outstanding <= 1'b0;
      end
      if (!req_dsp) begin
        taken   <= 1'b0;
        ack_dsp <= 1'b0;
      end else begin
        if (issue) begin
          taken <= 1'b1;
        end
        if (rsp_valid && taken) begin
          ack_dsp <= 1'b1;
        end
      end
    end
  end

  // The held response has no reset either, so a reset of dsp_clk alone
  // cannot change it while hclk may be taking it.
  always_ff @(posedge dsp_clk) begin
    if (rsp_valid && taken) begin
      rsp_error_held <= rsp_error;
      rsp_rdata_held <= rsp_rdata;
    end
  end

endmodule
