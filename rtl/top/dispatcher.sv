// ============================================================================
// dispatcher.sv : earliest-deadline-first batch selection
// ============================================================================

module dispatcher
  import stawell_pkg::*;
#(
  parameter int DEPTH = DESC_DEPTH,
  parameter int IW    = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start_ok,

  input  logic [IW-1:0]    scan_index,
  input  logic             scan_eligible,
  input  logic [25:0]      scan_deadline,
  input  logic [7:0]       scan_id,
  input  logic [2:0]       scan_slot,

  output logic             deciding,
  output logic             dispatch,
  output logic [DEPTH-1:0] dispatch_clear,
  output logic [2:0]       pick_count,
  output logic [3:0]       pick_mask,
  output logic [31:0]      pick_ids,
  output logic [11:0]      pick_slots
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    ALIGN   = 2'd1,
    PASS    = 2'd2,
    RELEASE = 2'd3
  } decide_state_t;

  decide_state_t state;
  logic [IW-1:0] pick_index [LANES];
  logic [IW-1:0] best_index;
  logic [25:0]   best_deadline;
  logic [7:0]    best_id;
  logic [2:0]    best_slot;
  logic          best_valid;

  // --------------------------------------------------------------------------
  // One pass over the table per pick
  // --------------------------------------------------------------------------

  logic         in_pass;
  logic         first_visit;
  logic         last_visit;
  logic         picked_now;
  logic         earlier;
  logic         better;
  logic         found;
  logic         take_scan;

  assign first_visit = (scan_index == '0);
  assign last_visit  = (scan_index == IW'(DEPTH - 1));
  assign in_pass     = (state == PASS) | ((state == ALIGN) & first_visit);

  always_comb begin
    picked_now = 1'b0;
    for (int p = 0; p < LANES; p++) begin
      if (3'(p) < pick_count && pick_index[p] == scan_index) begin
        picked_now = 1'b1;
      end
    end
  end

  // Entries eligible in the first pass
  logic [DEPTH-1:0] first_eligible;
  logic             first_pass;
  logic             allowed;

  assign first_pass = (pick_count == '0);
  assign allowed    = first_pass | first_eligible[scan_index];

  // An entry stored after the first pass visited it waits for the next
  // decision. Picked in a later pass, it would go to a later lane than
  // entries with later deadlines.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_eligible <= '0;
    end else if (in_pass && first_pass) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (scan_index == IW'(e)) begin
          first_eligible[e] <= scan_eligible;
        end
      end
    end
  end

  // Strictly earlier only, so a tie stays with the lower index
  assign earlier   = $signed(scan_deadline - best_deadline) < 0;
  assign better    = scan_eligible & allowed & ~picked_now
                   & (first_visit | ~best_valid | earlier);
  assign take_scan = in_pass & better;
  assign found     = better | (best_valid & ~first_visit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid    <= 1'b0;
      best_index    <= '0;
      best_deadline <= '0;
      best_id       <= '0;
      best_slot     <= '0;
    end else if (take_scan) begin
      best_valid    <= 1'b1;
      best_index    <= scan_index;
      best_deadline <= scan_deadline;
      best_id       <= scan_id;
      best_slot     <= scan_slot;
    end else if (in_pass && first_visit) begin
      best_valid    <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Pick list
  // --------------------------------------------------------------------------

  logic pass_end;

  assign pass_end = in_pass & last_visit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      pick_count <= '0;
      pick_ids   <= '0;
      pick_slots <= '0;
      for (int p = 0; p < LANES; p++) begin
        pick_index[p] <= '0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (start_ok) begin
            state      <= ALIGN;
            pick_count <= '0;
            pick_ids   <= '0;
            pick_slots <= '0;
          end
        end
        ALIGN, PASS: begin
          if (in_pass) begin
            state <= PASS;
          end
          if (pass_end) begin
            if (found) begin
              pick_index[pick_count[1:0]]           <= take_scan ? scan_index : best_index;
              // Written with constant slices because a slice at a variable
              // offset is turned into a shift with a negative start, which
              // one simulator reads wrongly once the RTL is written out again.
              for (int p = 0; p < LANES; p++) begin
                if (pick_count[1:0] == 2'(p)) begin
                  pick_ids[8*p +: 8]   <= take_scan ? scan_id : best_id;
                  pick_slots[3*p +: 3] <= take_scan ? scan_slot : best_slot;
                end
              end
              pick_count                            <= pick_count + 3'd1;
            end
            if (!found || pick_count == 3'(LANES - 1)) begin
              state <= (found || pick_count != '0) ? RELEASE : IDLE;
            end
          end
        end
        RELEASE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------

  assign deciding = (state != IDLE);
  assign dispatch = (state == RELEASE);

  always_comb begin
    dispatch_clear = '0;
    pick_mask      = '0;
    for (int p = 0; p < LANES; p++) begin
      if (3'(p) < pick_count) begin
        pick_mask[p] = 1'b1;
        if (dispatch) begin
          dispatch_clear[pick_index[p]] = 1'b1;
        end
      end
    end
  end

endmodule
