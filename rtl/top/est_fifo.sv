// ============================================================================
// est_fifo.sv : result FIFO, reservations and rejected-report holding
// ============================================================================

module est_fifo
  import stawell_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  input  logic [2:0]  reserve_count,
  input  logic        deciding,

  input  logic        est_valid,
  input  logic [63:0] est_data,
  output logic        est_ready,

  input  logic        missed_valid,
  input  logic [7:0]  missed_id,
  output logic        missed_allowed,

  input  logic        reject_valid,
  input  logic [7:0]  reject_id,
  output logic        event_lost,

  output logic [63:0] m_est_data,
  output logic        m_est_valid,
  input  logic        m_est_ready,

  output logic [2:0]  fifo_count,
  output logic [2:0]  reserved_count,

  output logic [1:0]  write_status,
  output logic [5:0]  write_level,
  input  logic [1:0]  write_status_floor
);

  localparam int DEPTH = 4;

  logic        est_write;
  logic        unreserved;
  logic        hold_valid;
  logic [7:0]  hold_id;
  logic        hold_write;
  logic        write;
  logic        read;
  logic [63:0] write_data;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;

  // --------------------------------------------------------------------------
  // Write priority
  // --------------------------------------------------------------------------

  // Estimates always have a reserved place to go to
  assign est_ready      = (reserved_count != '0);
  assign est_write      = est_valid & est_ready;
  assign unreserved     = (fifo_count + reserved_count) < 3'(DEPTH);
  assign missed_allowed = unreserved & ~est_write;
  // A report that entered during a dispatch decision would leave the batch
  // one place short, so the held rejection waits for the decision to end.
  assign hold_write     = hold_valid & unreserved & ~est_write & ~missed_valid & ~deciding;
  assign write          = est_write | missed_valid | hold_write;
  assign read           = m_est_valid & m_est_ready;

  always_comb begin
    if (est_write) begin
      write_data = est_data;
    end else if (missed_valid) begin
      write_data = {ST_MISSED, missed_id, 54'd0};
    end else begin
      write_data = {ST_REJECTED, hold_id, 54'd0};
    end
  end

  // Status and level go to the level floor compare
  assign write_status = write_data[63:62];
  assign write_level  = write_data[5:0];

  // --------------------------------------------------------------------------
  // Rejected report holding register
  // --------------------------------------------------------------------------

  assign event_lost = reject_valid & hold_valid & ~hold_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_id    <= '0;
    end else if (reject_valid && !event_lost) begin
      hold_valid <= 1'b1;
      hold_id    <= reject_id;
    end else if (hold_write) begin
      hold_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr      <= '0;
      read_ptr       <= '0;
      fifo_count     <= '0;
      reserved_count <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (read) begin
        read_ptr <= read_ptr + 2'd1;
      end
      fifo_count     <= fifo_count + 3'(write) - 3'(read);
      reserved_count <= reserved_count + (reserve ? reserve_count : 3'd0) - 3'(est_write);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [63:0] word [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_word
    logic word_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write & (write_ptr == 2'(e))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    logic [63:0] word_reg;

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_reg <= '0;
      end else begin
        word_reg <= {write_status_floor, write_data[61:0]};
      end
    end

    assign word[e] = word_reg;
  end

  assign m_est_data  = word[read_ptr];
  assign m_est_valid = (fifo_count != '0);

endmodule
