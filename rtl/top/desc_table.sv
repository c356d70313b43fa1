// ============================================================================
// desc_table.sv : descriptor table, expiry scan and retirement
// ============================================================================

module desc_table
  import stawell_pkg::*;
#(
  parameter int DEPTH = DESC_DEPTH,
  parameter int IW    = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [25:0]      time_now,
  input  logic [23:0]      batch_latency,

  input  logic             ann_valid,
  input  logic [25:0]      ann_deadline,
  input  logic             bind_valid,
  input  logic [2:0]       bind_slot,
  input  logic [7:0]       beat_key,
  output logic             bind_hit,
  output logic             reject,
  input  logic             fill_done,

  input  logic             retire_allowed,
  output logic             retire,
  output logic [7:0]       retire_id,
  output logic [7:0]       retire_release,

  output logic [IW-1:0]    scan_index,
  output logic             scan_eligible,
  output logic [25:0]      scan_deadline,
  output logic [7:0]       scan_id,
  output logic [2:0]       scan_slot,
  input  logic [DEPTH-1:0] dispatch_clear,

  output logic             ready_any,
  output logic             report_due,
  output logic [3:0]       stored_count,
  output logic [5:0]       table_count
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    WAITING = 2'd1,
    FILLING = 2'd2,
    STORED  = 2'd3
  } entry_state_t;

  entry_state_t state    [DEPTH];
  logic         expired  [DEPTH];
  logic [7:0]   id       [DEPTH];
  logic [25:0]  deadline [DEPTH];
  logic [2:0]   slot     [DEPTH];

  // --------------------------------------------------------------------------
  // Identifier match and entry allocation
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] waiting_match;
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] insert_sel;
  logic [DEPTH-1:0] bind_sel;
  logic             any_free;
  logic             insert;

  always_comb begin
    free_first = '0;
    any_free   = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      waiting_match[e] = (state[e] == WAITING) && (id[e] == beat_key);
      if (state[e] == FREE && !any_free) begin
        free_first[e] = 1'b1;
        any_free      = 1'b1;
      end
    end
  end

  assign reject     = ann_valid & ((|waiting_match) | ~any_free);
  assign insert     = ann_valid & ~reject;
  assign insert_sel = insert ? free_first : '0;
  assign bind_sel   = bind_valid ? waiting_match : '0;
  assign bind_hit   = |bind_sel;

  // --------------------------------------------------------------------------
  // Expiry scan
  // --------------------------------------------------------------------------

  // The visited entry is read into registers and judged in the next cycle.
  // An entry that changed state in between is left for its next visit.
  logic [IW-1:0] read_index;
  entry_state_t  visit_state;
  entry_state_t  current_state;
  logic          visit_expired;
  logic          unchanged;
  logic [25:0]   slack;
  logic          late;
  logic          occupied;
  logic          binding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (read_index == IW'(DEPTH - 1)) begin
      read_index <= '0;
    end else begin
      read_index <= read_index + IW'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index    <= '0;
      visit_state   <= FREE;
      visit_expired <= 1'b0;
      scan_deadline <= '0;
      scan_id       <= '0;
      scan_slot     <= '0;
    end else begin
      scan_index    <= read_index;
      visit_state   <= state[read_index];
      visit_expired <= expired[read_index];
      scan_deadline <= deadline[read_index];
      scan_id       <= id[read_index];
      scan_slot     <= slot[read_index];
    end
  end

  assign current_state = state[scan_index];
  assign unchanged     = (current_state == visit_state);
  assign slack         = scan_deadline - time_now;
  assign late          = $signed(slack) < $signed({2'b00, batch_latency});
  assign occupied      = unchanged & (visit_state != FREE);
  assign binding       = bind_valid & (visit_state == WAITING) & (scan_id == beat_key);

  assign scan_eligible = unchanged & (visit_state == STORED) & ~visit_expired & ~late;

  // An entry whose window is being written waits for the window's end
  assign retire = retire_allowed & occupied & (visit_state != FILLING)
                & (visit_expired | late) & ~binding;

  assign retire_id = scan_id;

  always_comb begin
    retire_release = '0;
    retire_release[scan_slot] = retire & (visit_state == STORED);
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic visited;

    assign visited = (scan_index == IW'(e));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (insert_sel[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [7:0]  entry_id;
    logic [25:0] entry_deadline;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_id       <= '0;
        entry_deadline <= '0;
      end else begin
        entry_id       <= beat_key;
        entry_deadline <= ann_deadline;
      end
    end

    assign id[e]       = entry_id;
    assign deadline[e] = entry_deadline;

    // The flag is a register of its own in each entry, because a reader
    // that flattens a one-bit unpacked array may number its bits in the
    // opposite order, and the RTL comparison then pairs each flag with the
    // mirrored entry.
    logic entry_expired;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_expired <= 1'b0;
      end else if (insert_sel[e]) begin
        entry_expired <= 1'b0;
      end else if (visited && occupied && late) begin
        entry_expired <= 1'b1;
      end
    end

    assign expired[e] = entry_expired;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[e] <= FREE;
        slot[e]  <= '0;
      end else begin
        if (insert_sel[e]) begin
          state[e] <= WAITING;
        end else if (bind_sel[e]) begin
          state[e] <= FILLING;
        end else if (fill_done && state[e] == FILLING) begin
          state[e] <= STORED;
        end else if (dispatch_clear[e] || (retire && visited)) begin
          state[e] <= FREE;
        end

        if (bind_sel[e]) begin
          slot[e] <= bind_slot;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // An expired entry that waits for its report holds off the next
  // decision, or the decisions would keep the FIFO reserved at each of its
  // visits under a saturating load. One whose window is being written is
  // retired only after the window ends, so it waits until then.
  always_comb begin
    ready_any    = 1'b0;
    report_due   = 1'b0;
    stored_count = '0;
    table_count  = '0;
    for (int e = 0; e < DEPTH; e++) begin
      ready_any    = ready_any | ((state[e] == STORED) & ~expired[e]);
      report_due   = report_due | (expired[e] & ((state[e] == WAITING) | (state[e] == STORED)));
      stored_count = stored_count + 4'(state[e] == STORED);
      table_count  = table_count + 6'(state[e] != FREE);
    end
  end

endmodule
