// ============================================================================
// template_pass_harness.sv : invariants of the template pass miter
// ============================================================================

// The build exposes every register of both levels except cand_q as a miter
// output, so the miter also compares them. The assertions below are proved
// with the comparison by induction. They fix the shape of a pass's read
// window, keep the sequencer waiting while it lasts, and tie both copies of
// cand_q to cmd_cand from the second cycle of the window on. Reset and
// comparison are as in proof_harness.sv.
module template_pass_harness (
  input logic clk,
  input logic rst_n_free
);

  logic [1:0] cycle = 2'd0;
  logic       rst_n;
  logic       differ;

  logic [1:0] golden_cand;
  logic [1:0] mutant_cand;
  logic       pending;
  logic [1:0] lead_count;
  logic       read_valid;
  logic [1:0] read_delay;
  logic [8:0] word_index;
  logic       pass_lead;
  logic [1:0] cmd_cand;
  logic [2:0] state;
  logic [3:0] done_seen;
  logic       cmd_start;
  logic [2:0] cmd_op;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign rst_n = rst_n_free && (cycle == 2'd2);

  miter u_miter (
    .in_clk                   (clk),
    .in_rst_n                 (rst_n),
    .in_scan_en               (1'b0),
    .trigger                  (differ),
    .\gold.u_bcast.cand_q     (golden_cand),
    .\gate.u_bcast.cand_q     (mutant_cand),
    .\gold.u_bcast.pending    (pending),
    .\gold.u_bcast.lead_count (lead_count),
    .\gold.u_bcast.read_valid (read_valid),
    .\gold.u_bcast.read_delay (read_delay),
    .\gold.u_bcast.word_index (word_index),
    .\gold.pass_lead          (pass_lead),
    .\gold.u_seq.cmd_cand     (cmd_cand),
    .\gold.u_seq.state        (state),
    .\gold.u_seq.done_seen    (done_seen),
    .\gold.u_seq.cmd_start    (cmd_start),
    .\gold.u_seq.cmd_op       (cmd_op)
  );

  // Read window of one pass
  logic window;
  logic first_lead;

  assign window     = pending || read_valid || (read_delay != 2'b00);
  assign first_lead = pending && (lead_count == 2'd2);

  always_comb begin
    if (cycle == 2'd2) begin
      assert (!differ);

      // Sequencer waits with done_seen clear
      if (cmd_start) begin
        assert (state == 3'd3);
        assert (done_seen == 4'd0);
      end
      if (window) begin
        assert (state == 3'd3);
        assert (done_seen == 4'd0);
        assert (!cmd_start);
        assert (golden_cand == cmd_cand);
      end
      if (window && !first_lead) begin
        assert (mutant_cand == golden_cand);
      end

      // Shape of the window
      if (pending) begin
        assert (!read_valid);
        assert (read_delay == 2'b00);
        assert (pass_lead);
        assert (lead_count != 2'd3);
      end
      if (read_valid && read_delay == 2'b00) begin
        assert (pass_lead);
        assert (word_index == 9'd0);
      end
      if (read_valid && read_delay == 2'b01) begin
        assert (pass_lead);
        assert (word_index == 9'd1);
      end
      if (read_valid && read_delay == 2'b11 && pass_lead) begin
        assert (word_index == 9'd2);
      end
      if (read_valid) begin
        assert (read_delay != 2'b10);
      end
      if (!read_valid && read_delay != 2'b00) begin
        assert (!pass_lead);
        assert (read_delay != 2'b01);
      end
      if (!window) begin
        assert (!pass_lead);
      end
    end
  end

endmodule
