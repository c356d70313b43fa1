// ============================================================================
// proof_harness.sv : reset and comparison around a miter, for formal proofs
// ============================================================================

// The reset is held for the first two cycles and is free afterwards, scan_en
// stays low, every other input of the miter is free in every cycle, and the
// outputs are compared from the third cycle on.
module proof_harness (
  input logic clk,
  input logic rst_n_free
);

  logic [1:0] cycle = 2'd0;
  logic       rst_n;
  logic       differ;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign rst_n = rst_n_free && (cycle == 2'd2);

  miter u_miter (
    .in_clk     (clk),
    .in_rst_n   (rst_n),
    .in_scan_en (1'b0),
    .trigger    (differ)
  );

  always_comb begin
    if (cycle == 2'd2) begin
      assert (!differ);
    end
  end

endmodule
