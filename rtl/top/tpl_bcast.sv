// ============================================================================
// tpl_bcast.sv : template memory reads, broadcast and register access
// ============================================================================

module tpl_bcast
  import stawell_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pass_start,
  input  logic [1:0]       pass_cand,
  input  logic             pass_half,

  input  logic             tpl_req,
  input  logic             tpl_write,
  input  logic [1:0]       tpl_sel,
  input  logic [8:0]       tpl_word,
  input  logic             tpl_half,
  input  logic [31:0]      tpl_wdata,
  output logic             tpl_ack,
  output logic [31:0]      tpl_rdata,

  input  logic [2:0][63:0] tpl_dout,
  input  logic [2:0]       bist_load,
  output logic [2:0][63:0] tpl_dout_q,
  output logic [2:0]       tpl_men,
  output logic             tpl_wen,
  output logic             tpl_ren,
  output logic [8:0]       tpl_addr,
  output logic [63:0]      tpl_din,
  output logic [63:0]      tpl_bm,

  output logic             bcast_valid,
  output logic [31:0]      bcast_data
);

  // Word 0 is read TPL_LEAD - 2 cycles after the inverse command register,
  // so that it reaches the lane's pins TPL_LEAD cycles after ctl_start. The
  // countdown adds two cycles to its start value.
  localparam logic [1:0] READ_LEAD = 2'(TPL_LEAD - 4);

  logic       pending;
  logic [1:0] lead_count;
  logic [1:0] cand_q;
  logic       half_q;
  logic       read_valid;
  logic [8:0] word_index;
  logic [1:0] read_delay;
  logic       access_valid;
  logic [1:0] access_delay;

  // --------------------------------------------------------------------------
  // Read sequence in butterfly order
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      lead_count   <= '0;
      cand_q       <= '0;
      half_q       <= 1'b0;
      read_valid   <= 1'b0;
      word_index   <= '0;
      read_delay   <= '0;
      access_valid <= 1'b0;
      access_delay <= '0;
    end else begin
      if (pass_start) begin
        pending    <= 1'b1;
        lead_count <= READ_LEAD;
        cand_q     <= pass_cand;
        half_q     <= pass_half;
      end else if (pending) begin
        lead_count <= lead_count - 2'd1;
        if (lead_count == '0) begin
          pending    <= 1'b0;
          read_valid <= 1'b1;
          word_index <= '0;
        end
      end

      if (read_valid) begin
        word_index <= word_index + 9'd1;
        if (word_index == 9'(N_POINTS - 1)) begin
          read_valid <= 1'b0;
        end
      end

      read_delay   <= {read_delay[0], read_valid};
      access_valid <= tpl_req;
      access_delay <= {access_delay[0], access_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Memory ports
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < 3; c++) begin : g_port
    assign tpl_men[c] = (read_valid & (cand_q == 2'(c)))
                      | (access_valid & (tpl_sel == 2'(c)));
  end

  assign tpl_wen  = access_valid & tpl_write;
  assign tpl_ren  = read_valid | (access_valid & ~tpl_write);
  assign tpl_addr = read_valid ? {word_index[0], word_index[8:1]} : tpl_word;
  assign tpl_din  = {tpl_wdata, tpl_wdata};
  assign tpl_bm   = {{32{tpl_half}}, {32{~tpl_half}}};

  // --------------------------------------------------------------------------
  // Hub registers and half select
  // --------------------------------------------------------------------------

  logic [2:0]       read_issued;
  logic [2:0]       hub_clk;
  logic [2:0][63:0] hub_q;
  logic [1:0]       view_sel;
  logic             view_half;
  logic [63:0]      view_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= tpl_men & {3{tpl_ren}};
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_hub
    clock_gate u_gate (
      .clk     (clk),
      .enable  (read_issued[c] | bist_load[c]),
      .scan_en (scan_en),
      .gclk    (hub_clk[c])
    );

    logic [63:0] hub_reg;

    always_ff @(posedge hub_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        hub_reg <= '0;
      end else begin
        hub_reg <= tpl_dout[c];
      end
    end

    assign hub_q[c] = hub_reg;
  end

  // Memory BIST reads these registers too
  assign tpl_dout_q = hub_q;

  // Access select
  // The access's template and half come from the request registers at the
  // west end of the strip, too far from the word multiplexer for the
  // broadcast's cycle at 125 MHz. They are held here from the request,
  // which stays unchanged until its acknowledge.
  logic [1:0] access_sel;
  logic       access_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_sel  <= '0;
      access_half <= 1'b0;
    end else if (tpl_req) begin
      access_sel  <= tpl_sel;
      access_half <= tpl_half;
    end
  end

  assign view_sel  = access_delay[1] ? access_sel : cand_q;
  assign view_half = access_delay[1] ? access_half : half_q;

  always_comb begin
    case (view_sel)
      2'd0:    view_word = hub_q[0];
      2'd1:    view_word = hub_q[1];
      default: view_word = hub_q[2];
    endcase
  end

  assign bcast_data  = view_half ? view_word[63:32] : view_word[31:0];
  assign bcast_valid = read_delay[1];
  assign tpl_rdata   = bcast_data;
  assign tpl_ack     = access_delay[1];

endmodule
